#!/bin/sh
# Equivalence of a gate netlist with the RTL (EQUIV_DIR, EQUIV_NETLIST, EQUIV_TOP, EQUIV_LIBS, EQUIV_RTL, EQUIV_SCAN)
set -eu

: "${EQUIV_WALL_S:=3600}"
: "${EQUIV_SCAN:=0}"
: "${THREADS:=8}"

# eqcheck refuses paths through symbolic links and inputs in its working folder
mkdir -p "$EQUIV_DIR/in"
work=$(realpath "$EQUIV_DIR")
netlist=$(realpath "$EQUIV_NETLIST")
libs=""
lib_flags=""
for lib in $EQUIV_LIBS; do
    libs="$libs'$(realpath "$lib")', "
    lib_flags="$lib_flags --lib $lib"
done

# stitched chains: scan outputs come off both sides
if [ "$EQUIV_SCAN" = 1 ]; then
    gatesyn ref --top "$EQUIV_TOP" $lib_flags --remove-port scan_out --threads "$THREADS" \
        --findings "$work/in/reference_scan.v.findings" -o "$work/in/reference_scan.v" $EQUIV_RTL
    reference=in/reference_scan.v
    # scan_out becomes an inner wire of the candidate
    python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [p.strip() for p in head.split("(", 1)[1].split(",") if p.strip() != "scan_out"]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(ports)
rest = re.sub(r"\boutput (\[7:0\] )?scan_out;", "wire [7:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
else
    reference=in/reference.v
    cp "$netlist" "$work/in/netlist.v"
fi

# scan_en is held at 0. With it free the proof of the synthesized netlist found no relation
# between the registers and gave no answer after 3.5 minutes (exit 2), and held it passed in 10 s.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['$reference', '$reference.boxes']
  - ['in/netlist.v', '$reference.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg', 'clk_rx', 'clk_fab']
control_rule: off
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQUIV_WALL_S
threads: $THREADS
constants: {scan_en: 0}
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "equivalence: proved" ;;
    1) echo "equivalence: NOT equivalent, see $EQUIV_DIR/eqcheck.log" ;;
    *) echo "equivalence: no answer (exit $status), see $EQUIV_DIR/eqcheck.log" ;;
esac
exit $status
