# Joins the two prepared copies (scripts/seq_miter_prep.py) into one miter, run inside Yosys's Python.
#
# SEQ_GOLD and SEQ_GATE are the copies' RTLIL files, with modules "gold" and "gate". An input that only
# one copy has (a power-up bit of a register that the other lacks, such as a register that lost its
# reset) is added to the other unread, so that it stays free. An output that only one copy has stops
# the join, except a lemma output (scripts/seq_miter_prep.py), which is left out. The miter module "miter" has one output, "trigger", high in any cycle in which an output
# differs; it is written as an AIGER file (SEQ_AIG) with every latch starting at 0.
import os
import sys

from pyosys import libyosys as ys

ID = ys.IdString
design = ys.yosys_get_design()
ys.run_pass(f"read_rtlil {os.environ['SEQ_GOLD']}", design)
ys.run_pass(f"read_rtlil {os.environ['SEQ_GATE']}", design)
modules = {name: design.module(ID("\\" + name)) for name in ("gold", "gate")}
ports = {name: {w.name.str(): w for w in m.wires_.values() if w.port_input or w.port_output}
         for name, m in modules.items()}
added = 0
dropped = 0
for this, other in (("gold", "gate"), ("gate", "gold")):
    for port_name, port in ports[this].items():
        if port_name in ports[other]:
            theirs = ports[other][port_name]
            if (theirs.port_input, theirs.port_output, theirs.width) != (port.port_input, port.port_output, port.width):
                sys.exit(f"seq_miter_join: FAIL, port {port_name} differs between the copies")
            continue
        if port.port_output and port_name.startswith("\\lemma:"):
            port.port_output = False
            dropped += 1
            continue
        if port.port_output:
            sys.exit(f"seq_miter_join: FAIL, output {port_name} exists in {this} only")
        extra = modules[other].addWire(ID(port_name), port.width)
        extra.port_input = True
        added += 1
for m in modules.values():
    m.fixup_ports()
outputs = sum(1 for w in ports["gold"].values() if w.port_output)
inputs = sum(1 for w in ports["gold"].values() if w.port_input)
print(f"seq_miter_join: {outputs} outputs compared, {inputs} inputs shared, {added} inputs of one copy only, "
      f"{dropped} lemmas of one copy only left out")

ys.run_pass("miter -equiv -flatten gold gate miter", design)
ys.run_pass("hierarchy -top miter", design)
ys.run_pass("opt -fast", design)
ys.run_pass("techmap", design)
ys.run_pass("opt -fast", design)
ys.run_pass("dffunmap", design)
ys.run_pass("setundef -zero -init", design)
ys.run_pass("aigmap", design)
ys.run_pass("opt_clean", design)
ys.run_pass("stat", design)
ys.run_pass(f"write_aiger -zinit -map {os.environ['SEQ_AIG']}.map {os.environ['SEQ_AIG']}", design)

# Leave at once: the interpreter's own teardown of the design crashes Yosys 0.69
sys.stdout.flush()
os._exit(0)
