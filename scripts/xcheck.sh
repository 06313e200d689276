#!/usr/bin/env bash
# Four-state reset check of a gate-level netlist under Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/xcheck.sh NETLIST WORK_DIR}
work=${2:?usage: scripts/xcheck.sh NETLIST WORK_DIR}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
time_limit=${XCHECK_TIME_LIMIT:-600}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# run LOG COMMAND...
run() {
  local log=$1
  shift
  local status=0
  timeout "$time_limit" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "$1 ran past $time_limit s"
  return "$status"
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work"

# Control outputs that must be 0 or 1 from reset on (Catmint-L2 port interface,
# Ports), with the fixed AXI burst fields. The payload outputs (hrdata, the AXI
# IDs, addresses, wdata and wstrb, prdata) are qualified by a valid or ready and
# may be unknown, and so may scan_out outside shift.
outputs=(
  ahb0_hreadyout ahb0_hresp
  ahb1_hreadyout ahb1_hresp
  ahb2_hreadyout ahb2_hresp
  ahb3_hreadyout ahb3_hresp
  axi_awvalid axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot
  axi_wvalid axi_wlast
  axi_bready
  axi_arvalid axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot
  axi_rready
  apb_pready apb_pslverr apb_irq
)

number=0
for name in "${outputs[@]}"; do
  echo "      look($number, \"$name\", $name);"
  number=$((number + 1))
done > "$work/xcheck_outputs.vh"

# Functional models with a unit clock-to-output delay on the flops. At zero
# delay a flop behind a clock gate or a clock buffer would sample its
# neighbours' new values at the same edge.
defines=(-DFUNCTIONAL -DUNIT_DELAY=#1)

# A netlist with supply connections needs the kit's power-pin models.
if grep -Eq '^\s*(input|inout)\s+VDD\s*;' "$netlist"; then
  defines+=(-DUSE_POWER_PINS)
  echo "xcheck: supply ports found, power-pin models in use"
fi

# cell models
run "$work/cells_compile.log" iverilog -g2012 "${defines[@]}" -s xcheck_cells_tb -o "$work/cells.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/xcheck/xcheck_cells_tb.sv \
  || { cat "$work/cells_compile.log"; fail "cell testbench does not compile"; }
run "$work/cells.log" vvp -n "$work/cells.vvp" || true
grep '^XCHECK CELLS' "$work/cells.log" || true
grep -q '^XCHECK CELLS PASS' "$work/cells.log" || fail "the kit's cell models do not work under Icarus"

# netlist with the four-state SRAM models
start=$(date +%s)
run "$work/compile.log" iverilog -g2012 "${defines[@]}" -s xcheck_tb -I "$work" -o "$work/xcheck.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/xcheck/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/xcheck/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  "$netlist" tb/xcheck/xcheck_tb.sv \
  || { grep -m 20 'error' "$work/compile.log" || tail -20 "$work/compile.log"; fail "$netlist does not compile"; }

status=0
run "$work/xcheck.log" vvp -n "$work/xcheck.vvp" || status=$?
grep '^XCHECK' "$work/xcheck.log" || true
echo "xcheck: $netlist, ${#outputs[@]} outputs, $(($(date +%s) - start)) s"

if grep -q '^XCHECK \(FAIL\|UNKNOWN\)' "$work/xcheck.log"; then
  exit 1
fi
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
[ "$(grep -c '^XCHECK PASS' "$work/xcheck.log")" -eq 1 ] || fail "simulation ended before the check"
grep -q "^XCHECK PASS: ${#outputs[@]} control outputs" "$work/xcheck.log" || fail "not every listed output was sampled"
