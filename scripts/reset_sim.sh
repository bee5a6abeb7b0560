#!/usr/bin/env bash
# usage: scripts/reset_sim.sh [--broken-stream-out]
set -uo pipefail

cd "$(dirname "$0")/.."
work=build/reset_sim
broken=0

fail() {
  echo "RESET-X FAIL: $*"
  exit 1
}

case "${1:-}" in
  "") ;;
  --broken-stream-out) broken=1 ;;
  *) fail "unknown option $1" ;;
esac

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/isiro_attn.json"))["files"]))') \
  || fail "cannot read designs/isiro_attn.json"
for file in $files tb/reset_x_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot create $work"

# behavioural clock gate, the kit model needs its whole cell library
cat > "$work/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# stream_out without the reset of head_valid, which drives me_valid
if [ "$broken" = 1 ]; then
  sed '/if (!unit_rst_n) begin/,/end else begin/{/head_valid <= 1.b0;/d}' rtl/stream_out.sv \
    > "$work/stream_out.sv"
  cmp -s rtl/stream_out.sv "$work/stream_out.sv" && fail "stream_out.sv edit did not apply"
  files=${files/rtl\/stream_out.sv/$work/stream_out.sv}
  echo "using $work/stream_out.sv"
fi

iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "$work/icg_model.v" $files tb/reset_x_tb.sv \
  > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | head -20
[ "$status" = 0 ] || fail "iverilog exited with $status, see $work/compile.log"

timeout 60 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
[ "$status" = 0 ] || fail "vvp exited with $status"

result=$(grep '^RESET-X ' "$work/sim.log" | tail -1)
case "$result" in
  "RESET-X PASS"*) exit 0 ;;
  "RESET-X FAIL"*) exit 1 ;;
  *) fail "no result line in $work/sim.log" ;;
esac
