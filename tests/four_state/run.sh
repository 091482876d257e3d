#!/bin/sh
# usage: tests/four_state/run.sh [--skip-reset]
set -u
cd "$(dirname "$0")/../.."

out=build/tb/four_state
cells="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
plusargs=""
case "${1:-}" in
  "") ;;
  --skip-reset) plusargs="+skip_reset" ;;
  *) echo "unknown option $1" >&2; exit 2 ;;
esac

if [ ! -d "$cells" ]; then
  echo "FOUR STATE FAIL: no ASAP7 cell models at $cells (is FLOW_HOME set?)"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# icarus cannot elaborate some SystemVerilog forms in the RTL (variable indices into packed
# arrays on the left-hand side, genvars in port expressions), so yosys elaborates the RTL and
# writes it out as plain Verilog first, running only proc so that no logic is optimized away
cat > "$out/elaborate.ys" <<YOSYS
read_verilog -lib tests/four_state/blackboxes.v
read_slang --top dq_engine $(ls rtl/*.sv | tr '\n' ' ')
hierarchy -top dq_engine
proc
bwmuxmap
write_verilog -noattr $out/dq_engine_elaborated.v
YOSYS
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1; then
  grep -i error "$out/elaborate.log" | head -20
  echo "FOUR STATE FAIL: yosys does not elaborate the RTL, see $out/elaborate.log"
  exit 1
fi

# icarus says "sorry" for each ifnone path in the cell models' specify blocks, which only carry
# timing, so those lines are left out of what is shown
if ! iverilog -g2012 -s dq_engine_four_state_tb -o "$out/sim" tests/four_state/dq_engine_four_state_tb.sv \
    "$out/dq_engine_elaborated.v" tb/fakeram_256x64.sv "$cells"/asap7sc7p5t_*.v > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20
  echo "FOUR STATE FAIL: the simulation does not build, see $out/compile.log"
  exit 1
fi

vvp -n "$out/sim" $plusargs > "$out/sim.log" 2>&1
status=$?
grep "FOUR STATE" "$out/sim.log"
if [ $status -ne 0 ] || [ "$(grep -v '^$' "$out/sim.log" | grep -v 'finish called' | tail -1)" != "FOUR STATE PASS" ]; then
  echo "four-state simulation failed, see $out/sim.log"
  exit 1
fi
