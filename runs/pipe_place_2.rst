pie_pipe: placement on the new outline
======================================

The first placement ran at 65.1% on 64.8 x 129.6 um (``pipe_place_1``), because the
partition holds far more flip-flops and clock gates than the plan had counted. The output
skid depth went to 2 and the outline to 69.12 x 138.24 um (1,280 sites by 512 rows), and
the top grew with it to 209.088 x 603.072 um (partition pitch 146.88 um). The floorplan
scripts take every size from the configuration or from the database, so only the outline,
the spine and the die changed in the settings. The top's M8 and M9 mesh is now centred on
the die. The floorplan check flags a placed utilization outside 53 to 59%.

Timing is the slow and fast corners of the flow constraints with an ideal clock, after the
repair that follows legalization. The last column is the placement that the routed
partition comes from (``pipe_route_1``), with a placement density of 0.60 in place of 0.66.

================================= ================ ================ ================
figure                            64.8 x 129.6 um  69.12 x 138.24   69.12 x 138.24
                                  depth 4, 0.66    depth 2, 0.66    depth 2, 0.60
================================= ================ ================ ================
scan flip-flops                   6,285            5,914            5,914
clock gates                       903              849              849
standard cells (no taps)          22,268           21,760           21,554
standard-cell area (um2)          4,029            3,874            3,874
utilization (cells, taps, RAMs)   65.1%            55.7%            55.7%
worst setup slack (ns)            +0.054           +0.047           +0.040
worst hold slack (ns)             +0.000           +0.009           +0.006
trial global-route overflow       0                0                0
================================= ================ ================ ================

The four chains hold 1,479, 1,479, 1,479 and 1,477 flip-flops. A trial global route of the
placed partition at density 0.66 (layer adjustment 0.25) left no overflow, with demand at
14% of M2, 27% of M3, 28% of M4 and 17% of M5 and M6::

  [INFO GRT-9011] Tightest area (25.1, 99.2) (27.4, 101.5) um: 104% of what detailed routing can fill; 0.1% of the die is above 100%.

``check-floorplan-pipe``, ``ci-place-pipe`` and ``ci-place-pipe-bad`` pass, and the
utilization band was seen to fail on the bad case (14.7%) and on the placed partition
with a band of 57 to 59%.

Not checked
-----------

Nothing beyond the flow's checks was run on the placed partition.
