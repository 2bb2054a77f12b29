#!/bin/sh
# Equivalence of a level's globally placed netlist with its RTL
set -eu
level=$1
run=$(realpath "$2")
work=$run/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, the SRAM compared at its pins
echo "equivalence: reference of $level"
gatesyn ref --top "$level" --lib "$SRAM_LIB" -o "$work/in/ref.v" --threads "$THREADS" $RTL > "$work/ref.log" 2>&1

# Candidate and the synthesis stages as hints; the checker wants its inputs one folder down
cp "$run/3_gplace.v" "$work/in/net.v"
cp -r "$run/synth/stages" "$work/in/stages"
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LEVEL@|$level|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" tools/equivalence.yaml > "$work/job.yaml"

echo "equivalence: $level netlist of global placement against the RTL"
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  tail -3 run.log
  echo "equivalence: PASS"
else
  status=$?
  tail -20 run.log
  echo "equivalence: FAIL (exit $status)"
  exit 1
fi
