#!/usr/bin/env bash
set -u

build=build/ransac
ci_dir=build/ci
log_dir=$ci_dir/logs
rm -rf "$ci_dir"
mkdir -p "$log_dir"

# STEP RUNNER
# expect ok: the command must exit 0. expect fail TEXT: it must exit non-zero and print TEXT. Each verdict goes into
# a file, so that steps may run side by side.
step() {
    local name=$1 expect=$2 text=$3
    shift 3
    local log=$log_dir/$name.log
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    local verdict=FAIL
    if [ "$expect" = ok ] && [ $status -eq 0 ]; then
        verdict=pass
    elif [ "$expect" = fail ] && [ $status -ne 0 ] && grep -q -- "$text" "$log"; then
        verdict=pass
    fi
    echo "$verdict $name" >> "$ci_dir/verdicts"
    [ $verdict = pass ] || tail -n 25 "$log"
    printf '%-34s %-4s %4ds (exit %d)\n' "$name" "$verdict" $((SECONDS - start)) $status
}

# A layout stage under test settings, started from the netlist of the main run. The synthesis stamp goes along,
# so that the copied netlist counts as up to date.
stage_with() {
    local name=$1 overrides=$2 target=$3
    local dir=$ci_dir/$name
    mkdir -p "$dir/stamps"
    cp -rp "$build/synth" "$build/rtl.f" "$dir/"
    cp -p "$build/stamps/synth.sum" "$dir/stamps/"
    FLOW_OVERRIDES=$overrides make --no-print-directory BUILD="$dir" "$dir/layout/$target.odb"
}

# The same, from a netlist that holds more cells than the frozen outline was sized for.
floorplan_with_extra_cells() {
    local dir=$ci_dir/extra
    mkdir -p "$dir/stamps" "$dir/synth"
    cp -p "$build/rtl.f" "$dir/"
    cp -p "$build/stamps/synth.sum" "$dir/stamps/"
    python3 tests/cases/flow/extra_cells.py "$build/synth/ransac.v" "$dir/synth/ransac.v" 6000
    make --no-print-directory BUILD="$dir" "$dir/layout/2_1_floorplan.odb"
}

dropin_views() {
    local dir=$1
    python3 scripts/dropin.py check --lef "$dir/ransac.lef" \
        --model "func ss=$dir/ransac_func_ss.lib" --model "func ff=$dir/ransac_func_ff.lib" \
        --model "shift ss=$dir/ransac_shift_ss.lib" --model "shift ff=$dir/ransac_shift_ff.lib" \
        --sdc "func=$dir/ransac_func_ss.sdc" --sdc "func=$dir/ransac_func_ff.sdc" \
        --sdc "shift=$dir/ransac_shift_ss.sdc" --sdc "shift=$dir/ransac_shift_ff.sdc" \
        --pins constraints/pin_map.tsv --insertion constraints/clock_insertion.tsv
}

floorplan_check() {
    CHECK_DEF=$1 CHECK_CHAINS=$2 FLOW_OVERRIDES=${3:-} openroad -exit -no_init scripts/check_floorplan.tcl
}

all_fail() {
    local log=$1
    shift
    for check in "$@"; do
        grep -q "^check $check: FAIL" "$log" || { echo "check $check did not fail"; return 1; }
    done
}

# both NAME EXPECT TEXT COMMAND...: the step for both grades side by side, each on the pinned thread count, and
# the 900 MHz grade's step named NAME_900.
both() {
    local name=$1 expect=$2 text=$3
    shift 3
    step "$name" "$expect" "$text" "$@" GRADE=800 &
    local first=$!
    step "${name}_900" "$expect" "$text" "$@" GRADE=900 > "$log_dir/${name}_900.step" &
    local second=$!
    wait $first
    wait $second
    cat "$log_dir/${name}_900.step"
}

# REVISION 1 SOURCES
# The patches must apply to the frozen RTL and bench, and the frame statistics' unit bench runs on the patched copy.
step eco_source ok "" make --no-print-directory eco-src
step eco_design ok "" make --no-print-directory check-eco-design
step frame_stats ok "" make --no-print-directory check-frame-stats
step bad_eco_compare ok "" make --no-print-directory check-eco-compare-fault

# PORT UNIT BENCHES
# The register table, the ring node, the loader and the sample queue, and the queue bench on a broken queue.
step unit_ports ok "" make --no-print-directory -C tests/unit/ports
step bad_queue_marker ok "" make --no-print-directory -C tests/unit/ports queue-fault

# SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE, MUTANTS
# The grades share the RTL and the bench, which counts cycles, so the bench, coverage and mutants run once, at 800
# MHz, and the 900 MHz grade's full sign-off runs its own bench. Revision 1 runs its patched bench.
step grade_design ok "" make --no-print-directory check-grade-design
step signoff_function ok "" signoff run signoff/ransac.toml --only lock,design,bench,coverage,mutants -j 8 &
step signoff_function_900 ok "" signoff run signoff/ransac_900.toml --only lock,design -j 4 &
step signoff_function_eco1 ok "" signoff run signoff/ransac_eco1.toml --only lock,design,bench -j 4
wait

# THE COMMITTED VIEWS DROP IN
step dropin_views ok "" dropin_views views
step dropin_views_900 ok "" dropin_views views/ransac_900
step dropin_views_eco1 ok "" dropin_views views/ransac_eco1
step dropin_views_900_eco1 ok "" dropin_views views/ransac_900_eco1

# FLOW THROUGH GLOBAL PLACEMENT, BOTH GRADES
# The broken equivalence takes longest of the checks seen to fail, so it starts beside the grades' own checks as soon
# as the placed netlist is there.
both flow_place ok "" make --no-print-directory place
python3 tests/cases/flow/invert_output.py "$build/layout/3_place_functional.v" "$ci_dir/inverted.v" pose_valid
step bad_equivalence fail "equivalence: not proved" \
    make --no-print-directory equiv EQUIV_NETLIST="$ci_dir/inverted.v" EQUIV_DIR="$ci_dir/equiv" &
both equivalence ok "" make --no-print-directory equiv
both signoff_early ok "" make --no-print-directory early
both signoff_early_eco1 ok "" make --no-print-directory early ECO=eco1
both floorplan_check ok "" make --no-print-directory check-floorplan

# CHECKS SEEN TO FAIL

step bad_unmatched_constraint fail "matches nothing" \
    stage_with unmatched tests/cases/flow/unmatched_constraint.tcl 2_1_floorplan
step bad_unconstrained_endpoint fail "leave endpoints or clocks untimed" \
    stage_with unconstrained tests/cases/flow/unconstrained_endpoint.tcl 2_1_floorplan
step bad_overlapping_macros fail "overlaps another macro" \
    stage_with overlap tests/cases/flow/overlapping_macros.tcl 2_1_floorplan
step bad_extra_cells fail "needs .* of the fixed core" floorplan_with_extra_cells
step bad_open_supply fail "supply grid could not be built\|does not reach every pin" \
    stage_with turned tests/cases/flow/turned_store.tcl 2_3_pdn

python3 tests/cases/flow/break_floorplan.py "$build/layout/3_place.def" "$build/layout/scan_chains.tsv" \
    "$ci_dir/broken.def" "$ci_dir/broken.tsv" layout
step bad_floorplan fail "floorplan check: 11 failed" \
    floorplan_check "$ci_dir/broken.def" "$ci_dir/broken.tsv" tests/cases/flow/wrong_settings.tcl
step bad_floorplan_all_named ok "" all_fail "$log_dir/bad_floorplan.log" \
    outline utilization vt_mix macro_placement macro_channels keep_outs pin_strips pin_sides scan_chains scan_enable_tree routing_layers

python3 tests/cases/flow/break_floorplan.py "$build/layout/3_place.def" "$build/layout/scan_chains.tsv" \
    "$ci_dir/renamed.def" "$ci_dir/renamed.tsv" count
step bad_macro_count fail "check macro_count: FAIL" floorplan_check "$ci_dir/renamed.def" "$ci_dir/renamed.tsv"

wait
passed=$(grep -c '^pass ' "$ci_dir/verdicts")
failed=$(grep -c -v '^pass ' "$ci_dir/verdicts")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
