#!/bin/sh
# Equivalence of two gate netlists, register by register (EQUIV_DIR, EQUIV_GOLDEN, EQUIV_CANDIDATE, EQUIV_TOP, EQUIV_LIBS, EQUIV_SCAN, EQUIV_LIST)
set -eu

: "${EQUIV_WALL_S:=1800}"
: "${EQUIV_SCAN:=0}"
: "${EQUIV_LIST:=0}"
: "${THREADS:=8}"

# eqcheck refuses paths through symbolic links and inputs in its working folder
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
libs=""
for lib in $EQUIV_LIBS; do
    libs="$libs'$(realpath "$lib")', "
done

# With stitched chains scan_out comes off both sides, and scan_en is held at 0.
constants=""
if [ "$EQUIV_SCAN" = 1 ]; then
    python3 - "$EQUIV_GOLDEN" "$work/in/golden.v" "$EQUIV_CANDIDATE" "$work/in/candidate.v" <<'PY'
import re, sys
for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    head, rest = text.split(");", 1)
    ports = [p.strip() for p in head.split("(", 1)[1].split(",") if p.strip() != "scan_out"]
    head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
    rest = re.sub(r"\boutput (\[7:0\] )?scan_out;", "wire [7:0] scan_out;", rest, count=1)
    open(target, "w").write(head + ");" + rest)
PY
    constants="constants: {scan_en: 0}"
else
    cp "$EQUIV_GOLDEN" "$work/in/golden.v"
    cp "$EQUIV_CANDIDATE" "$work/in/candidate.v"
fi

# Registers are paired by name, so every point that differs names the register, clock gate,
# macro pin or output whose logic changed. With EQUIV_LIST=1 the check sweeps every point once and
# lists those that differ, which a proof stops short of; it then ends with exit 2 by design.
search=""
if [ "$EQUIV_LIST" = 1 ]; then
    search="search: points"
fi
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
registers: paired
clock: ['clk_core', 'clk_cfg', 'clk_rx', 'clk_fab']
control_rule: off
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
report_json: 'report.json'
log_file: 'eqcheck.log'
max_reported_differences: 100000
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
$constants
$search
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
case $status in
    0) echo "netlists: equivalent" ;;
    1) echo "netlists: differ, points in $EQUIV_DIR/report.json" ;;
    2) if [ "$EQUIV_LIST" = 1 ] && grep -q 'points-left' report.json; then
           echo "netlists: points listed in $EQUIV_DIR/report.json"
       else
           echo "netlists: no answer (exit 2), see $EQUIV_DIR/eqcheck.log"; tail -5 run.log
       fi ;;
    *) echo "netlists: no answer (exit $status), see $EQUIV_DIR/eqcheck.log"; tail -5 run.log ;;
esac
exit $status
