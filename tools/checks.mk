# tool commands of the project's own checks (scripts/checks.mk)
CHECK_THREADS ?= 4

# cell models without delays, from the typical Liberty of every threshold voltage
CHECK_MODEL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
CHECK_MODELS := $(BUILD)/checks/cells/cells.v

$(CHECK_MODELS): $(CHECK_MODEL_LIBERTY)
	mkdir -p $(@D)
	$(SYNTHESIS) models $(addprefix --lib ,$(CHECK_MODEL_LIBERTY)) -o $@ > $(@D)/models.log 2>&1 \
	    || { tail -n 20 $(@D)/models.log; exit 1; }

# four-state simulation: {files} a file list, {top} the bench, {args} its plusargs, {work} a scratch folder
CHECK_SIMULATE = $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    --cache {work}/cache --timescale $(BENCH_TIMESCALE) -f {files} --top {top} {args}

# power analysis sessions
CHECK_POWER_SESSION = $(OPENROAD_EXE) -no_init -threads $(CHECK_THREADS) -exit

# flat timing sessions, two of which run at once
CHECK_TIMING_SESSION = sta -no_init -no_splash -threads 2 -exit
