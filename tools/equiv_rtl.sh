#!/bin/sh
# Equivalence of two RTL versions of one module, register by register
set -eu

: "${EQUIV_WALL_S:=120}"
: "${THREADS:=8}"

# eqcheck reads no path through a link and no input beside its job: the real folder, inputs in in/
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
libs=""
lib_flags=""
lib_reads=""
for lib in $EQUIV_LIBS; do
    libs="$libs'$(realpath "$lib")', "
    lib_flags="$lib_flags --lib $lib"
    lib_reads="$lib_reads read_liberty $lib;"
done

result() {
    echo "equivalence of $EQUIV_TOP: $1"
}

# every clock of the module; several need the pulse guard off, which leaves crossings unchecked
clocks=""
for clock in $EQUIV_CLOCKS; do
    clocks="$clocks'$clock', "
done
control_rule=""
set -- $EQUIV_CLOCKS
if [ $# = 0 ]; then
    result "no answer, no clock named"
    exit 2
elif [ $# -gt 1 ]; then
    control_rule="control_rule: off"
fi

# references of both versions
for side in golden candidate; do
    if [ "$side" = golden ]; then sources=$EQUIV_GOLDEN; else sources=$EQUIV_CANDIDATE; fi
    if ! gatesyn ref --top "$EQUIV_TOP" $lib_flags --threads "$THREADS" --findings "$work/in/$side.v.findings" \
            -o "$work/in/$side.v" $sources > "$work/$side.log" 2>&1; then
        result "no answer, $side not elaborated, see $EQUIV_DIR/$side.log"
        exit 2
    fi
done

# The reader takes word-level cells on the golden side only, so the candidate also goes down to
# generic gates, cut off before any mapping. The first job proves those gates against the
# candidate's own reference, and the second the golden against them: both together tie the
# two RTL versions, whatever the lowering did. The dump's suffix .gates.v is what asks for gates.
if ! gatesyn -e "$lib_reads read_rtl -top $EQUIV_TOP $EQUIV_CANDIDATE" "set_register_policy keep" \
        "synthesize -provable -stop_after blast -dump blast=$work/in/candidate.gates.v" \
        > "$work/candidate_gates.log" 2>&1; then
    result "no answer, candidate not lowered, see $EQUIV_DIR/candidate_gates.log"
    exit 2
fi

job() {
    cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/candidate.gates.v', 'in/candidate.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
registers: paired
mode: strict
coarse_cells: true
fine_cells: both
clock: [${clocks%, }]
$control_rule
report_json: '$1.json'
log_file: '$1.log'
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
EOF
    status=0
    (cd "$work" && eqcheck --config "$1.yaml" > "$1.out" 2>&1) || status=$?
}

# lowering
job lowering candidate
if [ "$status" != 0 ]; then
    result "no answer, candidate gates unproved (exit $status), see $EQUIV_DIR/lowering.log"
    exit 2
fi

# golden against the candidate's gates
job equivalence golden
case $status in
    0) result "proved, every output and register" ;;
    1) result "NOT equivalent, see $EQUIV_DIR/equivalence.json" ;;
    *) result "no answer (exit $status), see $EQUIV_DIR/equivalence.log" ;;
esac
exit $status
