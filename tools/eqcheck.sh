#!/usr/bin/env bash
# Equivalence of a synthesized netlist of pcc with its RTL, by eqcheck
# usage: tools/eqcheck.sh NETLIST STAGES_DIR OUT_DIR [PORT...]
# Each PORT (an output that layout rewired, such as scan_out) is taken off
# the reference and off the copy of the netlist.
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
root=$(pwd)
removed=("${@:4}")

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
for port in "${removed[@]}"; do
  python3 - "$work/in/net.v" "$port" <<'EDIT'
import re, sys
path, port = sys.argv[1:]
text = open(path).read()
header, body = text.split(";", 1)
kept = [name for name in re.split(r"\s*,\s*", header[header.index("(") + 1:header.rindex(")")].strip())
        if name != port]
if len(kept) == header.count(",") + 1:
    sys.exit(f"no port {port} in the netlist")
header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ")"
body, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"\1wire\2" + port + ";", body, count=1, flags=re.M)
if not count:
    sys.exit(f"no output declaration of {port} in the netlist")
open(path, "w").write(header + ";" + body)
EDIT
done
cp -r "$stages" "$work/in/stages"

cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
libs=("$cell_lib"
      "$sram_lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib"
      "$sram_lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib")
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# reference from the RTL
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
for port in "${removed[@]}"; do
  lib_args+=(--remove-port "$port")
done
gatesyn ref --top pcc "${lib_args[@]}" --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "${sources[@]/#/$root/}" > "$work/ref.log" 2>&1

# x of the reference, listed in the log
grep -E '^(x|undriven) ' "$work/in/ref.found" | sed 's/^/reference finding: /' || true

# Several clocks, so the pulse guard is off and crossings go unchecked here
# (sign-off's crossings check covers them).
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pcc'
verilog_design2_top: 'pcc'
liberty_files: [${quoted%, }]
mode: replace
# The tap update reads operand_bus past its end for next_tap of 38 to 63,
# which reset rules out. The reference writes that read as x, and the proof
# finds no relation that keeps next_tap below 38, so an x of the reference
# may take any value, as synthesis assumes.
golden_x: dont_care
coarse_cells: true
clock: ['smp_clk', 'ring_clk']
control_rule: off
# Functional equivalence, with scan shift left to the scan shift check.
# test_mode stays free, so test mode's clock gates and reset bypasses are
# proved too.
constants: {scan_en: 0}
# Both resets are active low and held for the 16 cycles that the datapath
# reset needs. The tool's diagnosis can name smp_rst_n=1, which keeps the
# design out of reset.
reset: {smp_rst_n: 0, ring_rst_n: 0}
reset_cycles: 16
hints: ['in/stages']
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: not proved (exit $status), see $work/eqcheck.log" >&2
  exit 1
fi
