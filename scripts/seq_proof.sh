#!/bin/sh
# Sequential equivalence of a level's RTL with a patched copy of it, from a reset, with Yosys and ABC.
#
#   scripts/seq_proof.sh LEVEL PATCH WORK_DIR
#
# Environment: RTL (the level's sources, package first), SEQ_BUDGET (seconds for the proof engine),
# SEQ_ZERO (inputs tied to 0, default "scan_en test_mode"), SEQ_ENGINE (ABC's dprove, the default, or
# pdr), SEQ_LEMMAS (a file of lemmas that strengthen the property) and SEQ_ASSUME (a file of inputs
# that a sender sharing the reset holds at 0 after a reset edge), both described in
# scripts/seq_miter_prep.py.
# PATCH may be "none" for the RTL against itself.
#
# Both copies are read from the RTL with Yosys, flattened, their memories turned into flip-flops and
# their SRAM macros into ports (the macro's read data an input that both copies share), and prepared
# by scripts/seq_miter_prep.py: one arbitrary power-up state for both, the reset held for the first
# cycles and free after, the test inputs at 0, and SRAM pins compared only where the macro reads them.
# ABC then decides whether the miter's output can ever rise: dprove (bounded search, register
# correspondence by induction, interpolation, property directed reachability) or pdr alone. The script
# prints one verdict line:
#   seq proof: PASS LEVEL NAME       the output can never rise (ABC: "Networks are equivalent." or
#                                    "Property proved.")
#   seq proof: FAIL LEVEL NAME, ...  a trace that shows a difference or a false lemma, no answer within
#                                    the budget, or any step that did not run to its end
set -eu
level=$1
patch=$2
mkdir -p "$3"
work=$(realpath "$3")
root=$(pwd)
budget=${SEQ_BUDGET:-1800}
zero=${SEQ_ZERO:-scan_en test_mode}
lemmas=""
if [ -n "${SEQ_LEMMAS:-}" ]; then
  lemmas=$(realpath "$SEQ_LEMMAS")
  [ -f "$lemmas" ] || { echo "seq proof: FAIL $level, no lemma file $SEQ_LEMMAS"; exit 1; }
fi
assume=""
if [ -n "${SEQ_ASSUME:-}" ]; then
  assume=$(realpath "$SEQ_ASSUME")
  [ -f "$assume" ] || { echo "seq proof: FAIL $level, no assumption file $SEQ_ASSUME"; exit 1; }
fi
if [ "$patch" = none ]; then
  name=identity
else
  patch=$(realpath "$patch")
  name=$(basename "$patch" .patch)
fi
fail() {
  echo "seq proof: FAIL $level $name, $1"
  exit 1
}
rm -rf "$work/gold" "$work/gate"
mkdir -p "$work/gold" "$work/gate"
cp -r rtl "$work/gold/rtl"
cp -r rtl "$work/gate/rtl"
if [ "$patch" != none ]; then
  patch -s -p1 -d "$work/gate" < "$patch" || fail "the patch does not apply"
fi
echo "seq proof: $level, RTL against the RTL with $name"

# Macros as empty boxes, turned into ports below
cat > "$work/boxes.sv" <<'EOF'
(* blackbox *)
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
  output [127:0] rd_out);
endmodule
EOF

for copy in gold gate; do
  (cd "$work/$copy" && yosys -q -l read.log -p "read_slang --ignore-assertions --top $level $work/boxes.sv $RTL; \
    hierarchy -top $level; proc; flatten; opt_clean; memory -nomap; memory_map; opt -fast; async2sync; dffunmap; \
    opt_clean; expose -evert t:fakeram_256x128; write_rtlil flat.il" > /dev/null 2>&1) \
    || { tail -5 "$work/$copy/read.log"; fail "reading the $copy copy stopped"; }
  (cd "$work/$copy" && SEQ_LEMMAS=$lemmas SEQ_ASSUME=$assume SEQ_IN=flat.il SEQ_OUT=prepared.il SEQ_NAME=$copy SEQ_ZERO="$zero" \
    yosys -q -l prep.log -y "$root/scripts/seq_miter_prep.py" > prep.out 2>&1) \
    || { tail -5 "$work/$copy/prep.log"; fail "preparing the $copy copy stopped"; }
  grep -h '^seq_miter_prep:' "$work/$copy/prep.out" | sed 's/^/seq proof: /'
done
(cd "$work" && SEQ_GOLD=gold/prepared.il SEQ_GATE=gate/prepared.il SEQ_AIG=miter.aig \
  yosys -q -l join.log -y "$root/scripts/seq_miter_join.py" > join.out 2>&1) \
  || { tail -5 "$work/join.log"; fail "joining the copies stopped"; }
grep -h '^seq_miter_join:' "$work/join.out" | sed 's/^/seq proof: /'

# ABC: sequential equivalence of the miter (dprove: bounded search, retiming, register correspondence
# by induction, interpolation and property directed reachability), one verdict line
engine=${SEQ_ENGINE:-dprove}
case $engine in
  dprove) commands="dprove -v -T $budget";;
  pdr) commands="pdr -T $budget";;
  ind:*) frames=${engine#ind:}; commands="bmc3 -F $((frames + 1)); ind -v -F $frames";;
  *) fail "unknown engine $engine";;
esac
(cd "$work" && timeout $((budget + 120)) yosys-abc -c "read_aiger miter.aig; print_stats; strash; $commands; \
  write_cex -n cex.txt" > abc.log 2>&1) || true
grep -h 'i/o =' "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g; s/^/seq proof: abc: /' | cut -c1-200
verdict=$(grep -h '^Networks are\|^Property proved\|^Property UNDECIDED\|was asserted in frame' "$work/abc.log" | tail -1)
echo "seq proof: abc: ${verdict:-no verdict line}"
case "$verdict" in
  "Networks are equivalent."*|"Property proved."*)
    echo "seq proof: PASS $level $name"
    exit 0;;
  "Networks are not equivalent"*|"Networks are NOT EQUIVALENT"*|*"was asserted in frame"*)
    grep -h 'asserted in frame' "$work/abc.log" | head -1 | sed 's/^/seq proof: abc: /'
    fail "a difference, or a lemma that does not hold, was found";;
esac
tail -3 "$work/abc.log" | sed 's/^/seq proof: abc: /'
fail "no answer within $budget s"
