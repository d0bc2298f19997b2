#!/bin/sh
# reference.sh FOLDER TOP "BOXES"
# writes FOLDER/gold.v and FOLDER/gate.v, flat word-level copies of the sources that
# FOLDER/gold.f and FOLDER/gate.f list, with BOXES, the reset rule and the kit's cells left as
# instances
set -u
folder=$1
top=$2
boxes=$3

library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

for side in gold gate; do
    # shellcheck disable=SC2046
    gatesyn ref --top "$top" \
        --lib "$library/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        --lib "$library/fakeram_256x64.lib" --lib "$library/fakeram_256x128.lib" \
        $(for box in $boxes mutant_proof_reset mutant_proof_assumption; do printf -- '--blackbox %s ' "$box"; done) \
        --findings "$folder/$side.findings" -o "$folder/$side.v" $(cat "$folder/$side.f") \
        > "$folder/$side.log" 2>&1 || { tail -n 20 "$folder/$side.log"; exit 1; }
done
