#!/bin/bash
netlist=$1
work=$2
project=$(cd "$(dirname "$0")/.." && pwd)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
lefs=$FLOW_HOME/platforms/asap7/lef

verdict() {
  echo "SCAN $1"
  if [ "$1" = PASS ]; then
    exit 0
  fi
  exit 1
}

if [ ! -f "$netlist" ]; then
  echo "FAIL input: $netlist is missing"
  verdict FAIL
fi
rm -rf "$work"
mkdir -p "$work"

# chains traced in the netlist
export SCAN_NETLIST=$netlist SCAN_TRACE=$work/trace.txt
export SCAN_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef \
  $lefs/asap7sc7p5t_28_R_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lefs/fakeram_256x64.lef $lefs/fakeregfile_128x64.lef"
if ! timeout 300 openroad -no_init -no_splash -threads 4 -exit "$project/check/scan_shift_trace.tcl" \
    > "$work/trace.log" 2>&1; then
  echo "FAIL trace: openroad failed, see $work/trace.log"
  tail -n 5 "$work/trace.log"
  verdict FAIL
fi
grep '^trace:' "$work/trace.log" | sed 's/^trace:/note:/'

# the kit has Verilog models for RVT only, and the LVT and SLVT cells have the same functions
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"

# the kit's sequential models are replaced by our own
if ! timeout 300 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/empty.v" "$project/check/scan_shift_cells.v" "$project"/tb/macros/*.sv \
    "$work/netlist.v" "$project/check/scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  echo "FAIL build: iverilog failed, see $work/build.log"
  grep -m 5 -i error "$work/build.log"
  verdict FAIL
fi

timeout 600 vvp -n "$work/shift.vvp" +trace="$work/trace.txt" > "$work/shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/shift.log"
last=$(grep -v 'finish called' "$work/shift.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ] || grep -q '^FAIL ' "$work/shift.log"; then
  if [ $status -ne 0 ]; then
    echo "FAIL simulation: vvp ended with status $status, see $work/shift.log"
  fi
  verdict FAIL
fi
verdict PASS
