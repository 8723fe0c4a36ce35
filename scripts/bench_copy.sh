# Shared by the project's bench runs on an altered copy of the RTL
# (scripts/next_error_bad.sh, scripts/core_reset_errors.sh): copy the design's
# files, patch the copy, and build the bench with Verilator and the behavioural
# fakeram models of tests/next_error_bad. Sourced; each function returns
# non-zero when it cannot do its part, and the caller exits 2 then.

# bench_files: the design's files in design.json order, into the array names
bench_files() {
    mapfile -t names < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    [ ${#names[@]} -gt 0 ]
}

# bench_patched_copy OUT PATCH: the design's files in OUT/rtl_bad with PATCH
# applied, their paths in the array bad_files
bench_patched_copy() {
    local out=$1 patch_file=$2
    mkdir -p "$out/rtl_bad"
    cp "${names[@]}" "$out/rtl_bad/" || return 1
    patch -s -p1 -d "$out/rtl_bad" < "$patch_file" > "$out/patch.log" 2>&1 || { cat "$out/patch.log"; return 1; }
    bad_files=()
    for name in "${names[@]}"; do bad_files+=("$out/rtl_bad/$(basename "$name")"); done
}

# bench_build OUT NAME TOP FILE...: the bench with top module TOP in OUT/NAME/bench
bench_build() {
    local out=$1 name=$2 top=$3
    shift 3
    verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module "$top" --prefix Vbench -o bench --Mdir "$out/$name" \
        -Itb tests/next_error_bad/fakeram_models.sv "$@" > "$out/$name.build.log" 2>&1 \
        && make -s -C "$out/$name" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/$name.build.log" 2>&1
}
