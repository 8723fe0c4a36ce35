#!/usr/bin/env bash
# usage: scripts/own_checks.sh COMMAND ARGUMENT [LIMIT]
# commands: slvt_share ODB, utilization ODB [LIMIT], layer_rc ODB,
# correlation ODB, stage_margins RESULTS, clock_tree RESULTS, all RESULTS,
# bad RESULTS, and the reports clock_stages RESULTS, estimate_bias RESULTS,
# layer_fit RESULTS and layer_segments RESULTS

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
scripts=$root/scripts
self=(bash "$scripts/own_checks.sh")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
config=${SCE_OWN_CONFIG:-$root/flow/config.mk}
out=${SCE_OWN_OUT:-$root/build/owncheck/sce}
extracted=${SCE_OWN_EXTRACT:-$out/extract}
clock=${SCE_OWN_CLOCK:-core_clk}
margin=${SETUP_SLACK_MARGIN:-0}
grt_margin=${SCE_GRT_SETUP_SLACK_MARGIN:-$margin}
place_margin=${SCE_PLACE_SETUP_SLACK_MARGIN:-}
threads=4
time_limit=${SCE_OWN_TIME_LIMIT:-5400}

failed=0
flow_settings=()

fail() {
    echo "FAIL $1"
    failed=1
}

# Prints the result lines of a finished tool run. A run that stops before
# CHECKS DONE is a failure whatever it printed.
report() {
    local name=$1 status=$2 log=$3
    grep -E '^(PASS|FAIL) |^(slvt_share|utilization|layer_rc|layer_fit|layer_segments|correlation|stage_margins|timing|extraction|clock_tree|clock_stages|net_caps|estimate_bias): ' "$log"
    if ! grep -q '^CHECKS DONE' "$log"; then
        fail "$name did not finish (exit $status), see $log"
        grep -E '^(Error|\[ERROR)' "$log" | head -3
        return 1
    fi
    if [ "$status" -ne 0 ] || grep -q '^FAIL ' "$log"; then
        failed=1
        return 1
    fi
    return 0
}

need() {
    local file
    for file in "$@"; do
        if [ ! -f "$file" ]; then
            fail "missing input $file"
            return 1
        fi
    done
}

tools() {
    local tool
    for tool in openroad make python3 sha256sum timeout; do
        if ! command -v $tool > /dev/null; then
            fail "$tool is not installed"
            exit 1
        fi
    done
    if [ ! -f "$FLOW_HOME/Makefile" ] || [ ! -f "$config" ]; then
        fail "no flow in $FLOW_HOME or no design settings $config"
        exit 1
    fi
}

# openroad on its own, for the checks that need only the database
run_openroad() {
    local name=$1 script=$2
    shift 2
    local log=$out/logs/$name.log
    env "$@" timeout "$time_limit" openroad -no_init -no_splash -threads $threads -exit "$scripts/$script" > "$log" 2>&1
    report "$name" $? "$log"
}

# openroad inside the flow's make, which sets the platform, Liberty and layer
# variables as every stage sees them
run_flow() {
    local name=$1 script=$2
    shift 2
    local log=$out/logs/$name.log
    env "$@" timeout "$time_limit" make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" \
        WORK_HOME="$out/orfs" FLOW_VARIANT=base NUM_CORES=$threads "${flow_settings[@]}" \
        run RUN_SCRIPT="$scripts/$script" RUN_LOG_NAME_STEM="$name" > "$log" 2>&1
    report "$name" $? "$log"
}

# OpenRCX parasitics and net table of a routed database, kept while the
# database is unchanged
extract() {
    local odb=$1
    local stem=$extracted/$(basename "$odb" .odb)
    need "$odb" || return 1
    local digest
    digest=$(sha256sum < "$odb" | cut -d' ' -f1) || return 1
    if [ -f "$stem.spef" ] && [ -f "$stem.nets.tsv" ] && [ "$(cat "$stem.sha256" 2>/dev/null)" = "$digest" ]; then
        return 0
    fi
    rm -f "$stem.sha256"
    run_openroad "extract_$(basename "$odb" .odb)" own_extract.tcl \
        SCE_OWN_DB="$odb" SCE_OWN_SPEF="$stem.spef" SCE_OWN_NETS="$stem.nets.tsv" || return 1
    echo "$digest" > "$stem.sha256"
}

# endpoint table of one database and one kind of parasitics
timing() {
    local name=$1 odb=$2
    shift 2
    need "$odb" || return 1
    run_flow "timing_$name" own_timing.tcl SCE_OWN_DB="$odb" SCE_OWN_TABLE="$out/timing/$name.tsv" "$@"
}

slvt_share() {
    need "$1" || return 1
    run_openroad slvt_share own_slvt_share.tcl SCE_OWN_DB="$1"
}

utilization() {
    need "$1" || return 1
    run_openroad utilization own_utilization.tcl SCE_OWN_DB="$1" SCE_UTIL_LIMIT="${2:-${SCE_UTIL_LIMIT:-70}}"
}

layer_rc() {
    local odb=$1 stem
    stem=$extracted/$(basename "$odb" .odb)
    extract "$odb" || return 1
    run_flow layer_rc own_layer_rc.tcl SCE_OWN_DB="$odb" SCE_OWN_NETS="$stem.nets.tsv"
}

correlation() {
    local odb=$1 stem
    stem=$extracted/$(basename "$odb" .odb)
    extract "$odb" || return 1
    timing correlation_extracted "$odb" SCE_OWN_PARASITICS=spef SCE_OWN_SPEF="$stem.spef" \
        SCE_OWN_PROPAGATED=1 SCE_OWN_COUNT=500 SCE_OWN_CLOCK="$clock" LAYER_PARASITICS_FILE= || return 1
    timing correlation_estimated "$odb" SCE_OWN_PARASITICS=global_routing SCE_OWN_PROPAGATED=1 \
        SCE_OWN_ENDPOINTS="$out/timing/correlation_extracted.tsv" || return 1
    local log=$out/logs/correlation.log
    python3 "$scripts/own_compare.py" correlation "$out/timing/correlation_extracted.tsv" \
        "$out/timing/correlation_estimated.tsv" > "$log" 2>&1
    report correlation $? "$log"
}

# insertion and skew at SS and FF, on the tree stage's placement estimate and
# on the extracted final block
clock_tree() {
    local results=$1
    local cts=$results/4_cts.odb final=$results/6_final.odb stem=$extracted/6_final
    local corner
    local targets=${SCE_OWN_CLOCK_TARGETS_FILE:-$root/flow/cts/clock_targets.txt}
    need "$cts" "$final" "$targets" || return 1
    extract "$final" || return 1
    for corner in WC BC; do
        flow_settings=(CORNER=$corner)
        run_flow "clock_tree_cts_$corner" own_clock_tree.tcl SCE_OWN_DB="$cts" \
            SCE_OWN_CLOCK_TARGETS="$targets"
        run_flow "clock_tree_final_$corner" own_clock_tree.tcl SCE_OWN_DB="$final" SCE_OWN_SPEF="$stem.spef" \
            SCE_OWN_CLOCK_TARGETS="$targets"
    done
    flow_settings=()
}

# stage delays of both trees at SS and FF on the extracted final block, from
# which the specification derives the insertion targets: every seventh
# core_clk pin and every cfg_clk pin traced back to the clock's input
clock_stages() {
    local results=$1
    local final=$results/6_final.odb stem=$extracted/6_final
    local corner item name table
    need "$final" || return 1
    extract "$final" || return 1
    mkdir -p "$out/clock_stages"
    for corner in WC BC; do
        flow_settings=(CORNER=$corner)
        for item in core_clk:7 cfg_clk:1; do
            name=${item%:*}
            table=$out/clock_stages/${name}_$corner
            run_flow "clock_stages_${name}_$corner" own_clock_stages.tcl SCE_OWN_DB="$final" SCE_OWN_SPEF="$stem.spef" \
                SCE_OWN_CLOCK="$name" SCE_OWN_EVERY="${item#*:}" SCE_OWN_STAGES="$table.paths" || continue
            if python3 "$scripts/own_clock_stages.py" "$table.paths" > "$table.txt"; then
                echo "clock_stages: $name at $corner in $table.txt"
            else
                fail "clock_stages could not sum $table.paths"
            fi
        done
    done
    flow_settings=()
}

# a report on the bias of the tree-stage and global-route estimates against
# extraction: wire capacitance by net length, and the extra delay of the 200
# worst sign-off paths split into cell and wire arcs
estimate_bias() {
    local results=$1
    local final=$results/6_final.odb cts=$results/4_1_cts.odb grt=$results/5_1_grt.odb
    local stem=$extracted/6_final dir=$out/estimate_bias item stage odb parasitics
    need "$final" "$cts" "$grt" || return 1
    extract "$final" || return 1
    mkdir -p "$dir"
    timing signoff "$final" SCE_OWN_PARASITICS=spef SCE_OWN_SPEF="$stem.spef" \
        SCE_OWN_PROPAGATED=1 SCE_OWN_COUNT=200 LAYER_PARASITICS_FILE= || return 1
    for item in "final spef $final" "cts placement $cts" "grt global_routing $grt"; do
        read -r stage parasitics odb <<< "$item"
        run_flow "net_caps_$stage" own_net_caps.tcl SCE_OWN_DB="$odb" SCE_OWN_PARASITICS=$parasitics \
            SCE_OWN_SPEF="$stem.spef" SCE_OWN_PROPAGATED=1 SCE_OWN_ENDPOINTS="$out/timing/signoff.tsv" \
            SCE_OWN_TABLE="$dir/$stage.caps" SCE_OWN_PATHS="$dir/$stage.paths" \
            $([ "$stage" = final ] && echo LAYER_PARASITICS_FILE=) || return 1
    done
    for stage in cts grt; do
        if python3 "$scripts/own_estimate_bias.py" "$stage" "$stem.nets.tsv" "$dir/final.caps" "$dir/final.paths" \
            "$dir/$stage.caps" "$dir/$stage.paths" > "$dir/$stage.txt" 2>&1; then
            echo "estimate_bias: $stage in $dir/$stage.txt"
        else
            fail "estimate_bias could not compare $stage: $(tail -1 "$dir/$stage.txt")"
        fi
    done
}

# a report on the layer table by a fit across layers (every net's wire on
# every layer), set beside the per-net figures of the last layer_rc check
layer_fit() {
    local final=$1/6_final.odb stem=$extracted/6_final per_net=() layer value
    need "$final" || return 1
    extract "$final" || return 1
    if [ -f "$out/logs/layer_rc.log" ]; then
        while read -r layer value; do
            per_net+=(--per-net "$layer=$value")
        done < <(sed -n 's/^layer_rc: \(M[0-9]\) extracted \([0-9.]*\) fF.*/\1 \2/p' "$out/logs/layer_rc.log")
    fi
    local log=$out/logs/layer_fit.log
    python3 "$scripts/own_layer_fit.py" "$stem.nets.tsv" "${per_net[@]}" > "$log" 2>&1
    report layer_fit $? "$log"
}

# report: every signal net's RC segments charged to their layers
layer_segments() {
    local final=$1/6_final.odb
    need "$final" || return 1
    run_flow layer_segments own_layer_segments.tcl SCE_OWN_DB="$final"
}

# Stage databases can be replaced through SCE_OWN_PLACE_DB, SCE_OWN_CTS_DB and
# SCE_OWN_GRT_DB.
stage_margins() {
    local results=$1
    local final=$results/6_final.odb
    local place cts grt
    place=$(realpath -m "${SCE_OWN_PLACE_DB:-$results/3_place.odb}")
    cts=$(realpath -m "${SCE_OWN_CTS_DB:-$results/4_1_cts.odb}")
    grt=$(realpath -m "${SCE_OWN_GRT_DB:-$results/5_1_grt.odb}")
    local stem=$extracted/6_final
    need "$final" "$place" "$cts" "$grt" || return 1
    if ! [[ $place_margin =~ ^[0-9]+$ ]]; then
        fail "stage_margins has no placement margin (SCE_PLACE_SETUP_SLACK_MARGIN '$place_margin')"
        return 1
    fi
    extract "$final" || return 1
    timing signoff "$final" SCE_OWN_PARASITICS=spef SCE_OWN_SPEF="$stem.spef" \
        SCE_OWN_PROPAGATED=1 SCE_OWN_COUNT=200 LAYER_PARASITICS_FILE= || return 1
    local endpoints=$out/timing/signoff.tsv
    timing place "$place" SCE_OWN_PARASITICS=placement SCE_OWN_PROPAGATED=0 SCE_OWN_ENDPOINTS="$endpoints" || return 1
    timing cts "$cts" SCE_OWN_PARASITICS=placement SCE_OWN_PROPAGATED=1 SCE_OWN_ENDPOINTS="$endpoints" || return 1
    timing grt "$grt" SCE_OWN_PARASITICS=global_routing SCE_OWN_PROPAGATED=1 SCE_OWN_ENDPOINTS="$endpoints" || return 1
    local log=$out/logs/stage_margins.log
    python3 "$scripts/own_compare.py" stage_margins "$endpoints" \
        --stage "place:$out/timing/place.tsv:$place_margin:60" \
        --stage "cts:$out/timing/cts.tsv:$margin:40" \
        --stage "grt:$out/timing/grt.tsv:$grt_margin:25" > "$log" 2>&1
    report stage_margins $? "$log"
}

# Each bad input must fail with the named result, or the check is broken.
expect_fail() {
    local result=$1
    shift
    local log=$out/bad/$result.log
    SCE_OWN_OUT=$out/bad/$result SCE_OWN_EXTRACT=$extracted "$@" > "$log" 2>&1
    local status=$?
    sed 's/^/  /' "$log"
    if [ $status -ne 0 ] && grep -q "^FAIL $result " "$log"; then
        echo "PASS bad_$result rejected"
    else
        fail "bad_$result not rejected (exit $status, no FAIL $result line)"
    fi
}

bad_rc_table() {
    local file=$1 factor=$2 layers=$3
    cat > "$file" <<EOF
source \$::env(PLATFORM_DIR)/setRC.tcl
foreach name {$layers} {
    set layer [[ord::get_db_tech] findLayer \$name]
    set unit [sta::distance_ui_sta 1.0]
    set_layer_rc -layer \$name \\
        -capacitance [expr {$factor * [sta::capacitance_sta_ui [expr {[est::layer_capacitance \$layer [sta::cmd_scene]] * \$unit}]]}] \\
        -resistance [expr {$factor * [sta::resistance_sta_ui [expr {[est::layer_resistance \$layer [sta::cmd_scene]] * \$unit}]]}]
}
EOF
}

bad() {
    local results=$1
    local placed=$results/3_place.odb
    local final=$results/6_final.odb

    # every cell on its SLVT twin
    local swapped=$out/bad/3_place_slvt.odb
    rm -f "$swapped"
    if need "$placed" && SCE_OWN_DB="$placed" SCE_OWN_OUTPUT="$swapped" timeout "$time_limit" \
        openroad -no_init -no_splash -threads $threads -exit "$scripts/own_swap_slvt.tcl" > "$out/logs/swap_slvt.log" 2>&1; then
        expect_fail slvt_share "${self[@]}" slvt_share "$swapped"
    else
        fail "no SLVT copy of $placed, see $out/logs/swap_slvt.log"
    fi

    expect_fail utilization "${self[@]}" utilization "$placed" 50

    # M3 capacitance and resistance 10% above the platform's
    bad_rc_table "$out/bad/setRC_m3.tcl" 1.10 M3
    expect_fail layer_rc_M3 env SCE_OWN_LAYER_RC="$out/bad/setRC_m3.tcl" "${self[@]}" layer_rc "$final"

    # estimate from a table 1.5 times the platform's on every routing layer
    bad_rc_table "$out/bad/setRC_scaled.tcl" 1.5 "M2 M3 M4 M5 M6 M7"
    expect_fail correlation_p95 env SCE_OWN_LAYER_RC="$out/bad/setRC_scaled.tcl" "${self[@]}" correlation "$final"

    expect_fail stage_margins_place env SCE_OWN_PLACE_DB="$swapped" "${self[@]}" stage_margins "$results"

    # targets that no tree can meet
    printf 'core_clk SS 0 1000 1\ncore_clk FF 0 1000 1\ncfg_clk SS 0 1000 1\ncfg_clk FF 0 1000 1\n' > "$out/bad/clock_targets.txt"
    expect_fail clock_tree env SCE_OWN_CLOCK_TARGETS_FILE="$out/bad/clock_targets.txt" "${self[@]}" clock_tree "$results"
}

command=${1:-}
if [ -z "$command" ] || [ -z "${2:-}" ]; then
    sed -n '2,5p' "$0" | sed 's/^# //'
    exit 2
fi
argument=$(realpath -m "$2")
out=$(realpath -m "$out")
extracted=$(realpath -m "$extracted")
tools
mkdir -p "$out/logs" "$out/timing" "$out/bad" "$extracted"
start=$SECONDS
case $command in
    slvt_share) slvt_share "$argument" ;;
    utilization) utilization "$argument" "${3:-}" ;;
    layer_rc) layer_rc "$argument" ;;
    correlation) correlation "$argument" ;;
    stage_margins) stage_margins "$argument" ;;
    clock_tree) clock_tree "$argument" ;;
    clock_stages) clock_stages "$argument" ;;
    estimate_bias) estimate_bias "$argument" ;;
    layer_fit) layer_fit "$argument" ;;
    layer_segments) layer_segments "$argument" ;;
    all)
        slvt_share "$argument/6_final.odb"
        utilization "$argument/6_final.odb"
        layer_rc "$argument/6_final.odb"
        correlation "$argument/6_final.odb"
        stage_margins "$argument"
        clock_tree "$argument"
        ;;
    bad) bad "$argument" ;;
    *)
        fail "unknown command $command"
        ;;
esac
echo "own_checks: $command took $((SECONDS - start)) s"
exit $failed
