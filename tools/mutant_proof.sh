#!/bin/sh
# Equivalence of a mutated RTL with the RTL after reset
set -eu
level=$1
patch=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
root=$(pwd)
rm -rf "$work/mutant" "$work/in" "$work/synth"
mkdir -p "$work/mutant" "$work/in" "$work/synth"

# Copy the sources and plant the mutant
echo "mutant proof: $level with $(basename "$patch")"
cp -r rtl "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch"

# Reference from the RTL as committed, the SRAM compared at its pins
gatesyn ref --top "$level" --lib "$SRAM_LIB" -o "$work/in/ref.v" --threads "$THREADS" $RTL > "$work/ref.log" 2>&1

# Synthesize the mutated RTL with the flow's own script, keeping its stages as hints
(cd "$work/mutant" && SYNTH_TOP=$level SYNTH_OUT="$work/synth" SYNTH_LIBS="$LIBS" SYNTH_RTL="$RTL" \
  SYNTH_SDC="$root/$SDC" SYNTH_EFFORT=medium SYNTH_BLACKBOXES="" SYNTH_DONT_USE="$DONT_USE" THREADS=$THREADS \
  gatesyn "$root/tools/synth.tcl" > "$work/synth/synth.log" 2>&1) \
  || { tail -20 "$work/synth/synth.log"; echo "mutant proof: FAIL, synthesis of the mutant stopped"; exit 1; }
grep -h 'PROOF-001' "$work/synth/synth.log" \
  || { echo "mutant proof: FAIL, synthesis did not prove its netlist against the mutated RTL"; exit 1; }
cp "$work/synth/synth.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Job file, run in the real folder with the inputs one folder down
libs=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LEVEL@|$level|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$PROOF_BUDGET|" \
  "$root/tools/mutant_proof.yaml" > "$work/job.yaml"

echo "mutant proof: RTL against the netlist of the mutated RTL, from a reset"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -h 'Verdict:' run.log | tail -1 | sed 's/^.*Verdict: //')
if [ -z "$verdict" ]; then
  tail -20 run.log
  echo "mutant proof: FAIL, no verdict (exit $status)"
  exit 1
fi
echo "mutant proof: $verdict"
if [ $status -eq 0 ]; then
  echo "mutant proof: PASS $level $(basename "$patch" .patch)"
else
  grep -h 'diagnosis:' run.log | head -5 | sed 's/^.*diagnosis:/mutant proof: diagnosis:/' | cut -c1-400
  echo "mutant proof: FAIL $level $(basename "$patch" .patch) (exit $status)"
  exit 1
fi
