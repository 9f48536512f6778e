#!/usr/bin/env bash
# usage: secded.sh OUT_DIR
# The top's ports reach the ring's code only through error injection, which flips data bits 0 and 1,
# so secded_tb drives the encoder and decoder directly with every single error and many double
# errors. A copy of the decoder carries mutant 10 of the partition's sign-off draw (the correction
# compare of data bit 0 stuck at 1), and the bench must fail on it.
set -uo pipefail

out=${1:?usage: secded.sh OUT_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"

decoder=rtl/secded_decoder.sv
for file in rtl/secded_encoder.sv "$decoder" tb/secded_tb.sv; do
  [[ -f $file ]] || { echo "secded: missing $file"; echo "SECDED FAIL"; exit 1; }
done

mutant=$out/secded_decoder_mutant.sv
sed "s/(parity_error \&\& (syndrome == 5'(data_position(i))))/(parity_error \&\& (i == 0 ? 1'b1 : (syndrome == 5'(data_position(i)))))/" \
  "$decoder" > "$mutant"
changed=$(diff "$decoder" "$mutant" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL  mutant: the sed changed $changed lines of $decoder, not 1"
  echo "SECDED FAIL"
  exit 1
fi

# $(run NAME DECODER) leaves the verdict line of the bench in $out/NAME.log
run() {
  local name=$1 source=$2
  iverilog -g2012 -o "$out/$name.vvp" tb/secded_tb.sv rtl/secded_encoder.sv "$source" > "$out/$name.build.log" 2>&1 \
    || { echo "build failed, see $out/$name.build.log"; return; }
  timeout 120 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1 || echo "no BENCH line (exit $?), see $out/$name.log"
}

status=0
verdict=$(run rtl "$decoder")
if [ "$verdict" = "BENCH PASS" ]; then
  echo "PASS  rtl: $(grep -m 1 'data words' "$out/rtl.log")"
else
  echo "FAIL  rtl: $verdict"
  grep -m 5 '^ERROR' "$out/rtl.log" | sed 's/^/      /'
  status=1
fi

verdict=$(run mutant "$mutant")
if [ "$verdict" = "BENCH FAIL" ]; then
  echo "PASS  mutant 10: the bench fails"
  grep -m 2 '^ERROR' "$out/mutant.log" | sed 's/^/      /'
else
  echo "FAIL  mutant 10: $verdict"
  status=1
fi

[ $status -eq 0 ] && echo "SECDED PASS" || echo "SECDED FAIL"
exit $status
