#!/usr/bin/env bash
# the checks that every landing must pass, as 'make ci' runs them
set -u
cd "$(dirname "$0")/.."
export CI_THREADS="${CI_THREADS:-7}"

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

verdict() {
    # a signoff run passes here when it ends in PASS, OPEN or PARTIAL and exits 0
    local log="$1"
    shift
    "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

mkdir -p build/ci

# the function checks of both levels side by side, coverage included from RTL freeze on
function_checks() {
    local level="$1"
    verdict "build/ci/${level}_function.log" signoff run "signoff/pie_${level}.toml" \
        --only lock,design,bench,coverage,mutants -j "$CI_THREADS" --out "build/signoff/ci_pie_${level}" > /dev/null
}
function_checks pipe &
pipe_job=$!
function_checks top &
top_job=$!
step "pie_pipe function" wait "$pipe_job"
cat build/ci/pipe_function.log
step "pie_top function" wait "$top_job"
cat build/ci/top_function.log
# the release's configurations on the ECOs' patched copy of the RTL and bench, side by side
release_checks() {
    local config="$1"
    verdict "build/ci/${config}.log" signoff run "signoff/${config}.toml" \
        --only lock,design,bench -j 3 --out "build/signoff/ci_${config}" > /dev/null
}
step "ECO copy" make eco-src
release_checks pie_pipe_eco &
pipe_job=$!
release_checks pie_top_r12 &
top_job=$!
step "pie_pipe-eco function" wait "$pipe_job"
cat build/ci/pie_pipe_eco.log
step "pie_top-r12 function" wait "$top_job"
cat build/ci/pie_top_r12.log
step "pie_pipe placement" make ci-place-pipe
step "pie_pipe equivalence" make eq-pipe
step "pie_pipe early" verdict build/ci/pipe_early.log \
    signoff run signoff/pie_pipe.toml --early build/pie_pipe/place/3_3_place_gp.def
step "pie_top synthesis" make synth-top
step "pie_top early" verdict build/ci/top_early.log \
    signoff run signoff/pie_top.toml --early build/pie_top/synth/pie_top.v
step "pie_top-r12 synthesis" make synth-top-r12
step "pie_top-r12 early" verdict build/ci/top_r12_early.log \
    signoff run signoff/pie_top_r12.toml --early build/r12/pie_top/synth/pie_top.v
step "floorplan check" make check-floorplan-pipe
step "placement checks fail on bad inputs" make ci-place-pipe-bad
step "floorplan check fails on a bad input" make check-floorplan-bad

echo
for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
