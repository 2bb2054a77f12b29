#!/bin/sh
# Equivalence of a mutated RTL with the committed RTL at a level's ports
set -eu
level=$1
patch=$(realpath "$2")
name=$(basename "$patch" .patch)
work=$(realpath -m "$3")/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/src"

# Copy the sources and apply the mutant
cp -r rtl "$work/src/rtl"
if ! (cd "$work/src" && patch -s -p1 < "$patch"); then
  echo "mutant proof: $name FAIL (patch does not apply)"
  exit 1
fi
if diff -rq rtl "$work/src/rtl" > /dev/null; then
  echo "mutant proof: $name FAIL (patch changes nothing)"
  exit 1
fi

# Reference from the committed RTL, the SRAM kept as a box
echo "mutant proof: $name, reference of $level"
gatesyn ref --top "$level" --lib "$SRAM_LIB" -o "$work/in/ref.v" --threads "$THREADS" $RTL > "$work/ref.log" 2>&1

# Lower the mutated RTL to generic gates without optimising it. The checker takes no word cells in the
# candidate, and no x: the async load of the reset register becomes a plain clear, and x constants become 0.
echo "mutant proof: $name, mutated RTL lowered to gates"
(cd "$work/src" && yosys -q -l ../lower.log -p "read_liberty -lib $SRAM_LIB; \
  read_slang --ignore-assertions --top $level $RTL; hierarchy -top $level; proc; flatten; \
  opt_dff -nodffe -nosdff t:\$aldff; memory -nomap; memory_map; techmap; setundef -zero; opt_clean; \
  write_verilog -noexpr -noattr ../in/mutant.v") > /dev/null

libs=$(for lib in $SRAM_LIB; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@LEVEL@|$level|g" -e "s|@LIBS@|$libs|" -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET|" \
  tools/mutant_proof.yaml > "$work/job.yaml"

# Only exit 0 is a proof: a difference, no answer or a refused input all fail
echo "mutant proof: $name, equivalence at the ports of $level from reset, budget $BUDGET s"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log || true
if [ $status -eq 0 ]; then
  echo "mutant proof: $name PASS (equivalent)"
else
  grep -h 'Found difference\|diagnosis: points' run.log | head -3
  echo "mutant proof: $name FAIL (exit $status)"
  exit 1
fi
