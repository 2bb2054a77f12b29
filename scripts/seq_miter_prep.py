# Prepares one copy of a level for a sequential miter, run inside Yosys's Python (yosys -y).
#
# Reads the copy's flattened RTLIL (SEQ_IN), with every SRAM macro already turned into ports, and
# writes it back (SEQ_OUT) as module SEQ_NAME with these changes, each made alike in both copies:
# - Power-up: every flip-flop takes, on the first clock edge only, the value of an input named after
#   its own bit ("init:WIRE[BIT]"), so that the two copies start from one arbitrary state where
#   their bits have the same names. All flip-flops then start at 0 (write_aiger -zinit); the first
#   edge replaces that with the arbitrary state.
# - Reset: the level's reset input is held low in cycles 0 to RESET_CYCLES - 1 by a counter in the
#   copy and is free after that, so a core reset may come again at any time.
# - Test inputs (SEQ_ZERO) are tied to 0: the proof is of the functional mode.
# - SRAM pins: the macro reads its address only with ce, and its write data only with ce and we, so
#   each copy shows "ram:INST.addr_in" as addr_in & {ce}, "ram:INST.we_in" as we_in & ce and
#   "ram:INST.wd_in" as wd_in & {ce & we}. The raw pins are no longer outputs. The macro's read data
#   stays an input that both copies share.
# - Undefined constants are 0 in both copies.
# - Senders (SEQ_ASSUME, optional): each line "after_reset INPUT" of the file holds INPUT at 0 at every
#   clock edge that follows an edge at which the reset was low, as it is from a sender whose own output
#   register is cleared by the same reset. This removes behaviours, so a proof that uses it holds only
#   for such senders.
# It prints one line "seq_miter_prep: ..." with its counts, and stops with an error on anything that
# it cannot place.
import os
import re
import sys

from pyosys import libyosys as ys

ID = ys.IdString
source = os.environ["SEQ_IN"]
target = os.environ["SEQ_OUT"]
name = os.environ["SEQ_NAME"]
reset = os.environ.get("SEQ_RESET", "rst_n")
reset_cycles = int(os.environ.get("SEQ_RESET_CYCLES", "6"))
zero_inputs = os.environ.get("SEQ_ZERO", "").split()
macro_pins = ("ce_in", "we_in", "addr_in", "wd_in", "clk", "rd_out")

design = ys.yosys_get_design()
serial = [0]


def new_id(kind):
    serial[0] += 1
    return ID(f"$seq${kind}${serial[0]}")

ys.run_pass(f"read_rtlil {source}", design)
module = design.top_module()
if module is None:
    sys.exit("seq_miter_prep: FAIL, no top module in " + source)


def wire(name_):
    found = module.wire(ID("\\" + name_))
    if found is None:
        sys.exit(f"seq_miter_prep: FAIL, no wire {name_}")
    return found


# Bits joined by the module's connections, so that a flip-flop whose output wire has a generated name
# is named after a wire of the source that it drives where there is one
parent = {}


def key(bit):
    return None if bit.wire is None else (bit.wire.name.str(), bit.offset)


def find(item):
    while parent.get(item, item) != item:
        parent[item] = parent.get(parent[item], parent[item])
        item = parent[item]
    return item


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        ka, kb = key(a), key(b)
        if ka is not None and kb is not None:
            parent[find(ka)] = find(kb)
source_name = {}
for item in list(parent):
    if item[0].startswith("\\"):
        root_ = find(item)
        if root_ not in source_name or item < source_name[root_]:
            source_name[root_] = item


def bit_name(bit):
    if bit.wire is None:
        sys.exit("seq_miter_prep: FAIL, a flip-flop output bit is a constant")
    item = key(bit)
    if not item[0].startswith("\\"):
        item = source_name.get(find(item), item)
    return f"{item[0][1:] if item[0].startswith(chr(92)) else item[0]}[{item[1]}]"


# Reset counter, alike in both copies: counts 0 .. RESET_CYCLES and stays there
width = max(1, reset_cycles.bit_length())
count_q = module.addWire(ID("\\seq:count"), width)
count_d = module.addWire(ID("\\seq:count_next"), width)
count_inc = module.addWire(ID("\\seq:count_inc"), width)
at_end = module.addWire(ID("\\seq:at_end"), 1)
first = module.addWire(ID("\\seq:first"), 1)
module.addAdd(ID("\\seq:count_add"), ys.SigSpec(count_q), ys.SigSpec(ys.Const(1, width)), ys.SigSpec(count_inc))
module.addEq(ID("\\seq:count_end"), ys.SigSpec(count_q), ys.SigSpec(ys.Const(reset_cycles, width)), ys.SigSpec(at_end))
module.addMux(ID("\\seq:count_mux"), ys.SigSpec(count_inc), ys.SigSpec(count_q), ys.SigSpec(at_end), ys.SigSpec(count_d))
module.addEq(ID("\\seq:first_eq"), ys.SigSpec(count_q), ys.SigSpec(ys.Const(0, width)), ys.SigSpec(first))
clock = ys.SigSpec(wire("clk"))

# Lemmas (SEQ_LEMMAS, optional): with them, every flip-flop bit of a source name is also shown as an
# output "lemma:BIT", so that the miter requires it to be equal in both copies, except where a line
# "REGEX CONDITION" of the file matches the bit's name: then it must be equal only while CONDITION
# ("WIRE[BIT]", or several such terms joined by "&", each may be inverted by "!") is 1, or never
# with "-". The lemmas strengthen the property that the
# engine proves, so that it can be shown by induction; they never weaken it, since the outputs are
# compared as well. A line "never CONDITION" is an invariant of the design itself (see below).
lemma_rules = []
never_rules = []
if os.environ.get("SEQ_LEMMAS"):
    for line in open(os.environ["SEQ_LEMMAS"]):
        line = line.split("#", 1)[0].split()
        if line:
            if len(line) != 2:
                sys.exit(f"seq_miter_prep: FAIL, lemma line {' '.join(line)} is not REGEX CONDITION")
            if line[0] == "never":
                never_rules.append(line[1])
            else:
                lemma_rules.append((re.compile(line[0]), line[1], [0]))


def condition_bit(text):
    """A condition "A[i]&!B[j]...": the AND of 1-bit terms, each "WIRE[BIT]" or its inverse "!WIRE[BIT]"."""
    result = None
    for term in text.split("&"):
        inverted = term.startswith("!")
        bits = []
        for part in term.lstrip("!").split("^"):
            match = re.fullmatch(r"(.+)\[(\d+)\]", part)
            if not match:
                sys.exit(f"seq_miter_prep: FAIL, condition term {term} is not WIRE[BIT], !WIRE[BIT] or A^B")
            found = wire(match.group(1))
            if int(match.group(2)) >= found.width:
                sys.exit(f"seq_miter_prep: FAIL, condition term {term} is past the wire's width")
            bits.append(ys.SigSpec(found).extract(int(match.group(2)), 1))
        bit = bits[0]
        for other in bits[1:]:
            either = module.addWire(new_id("lemma_xor"), 1)
            module.addXor(new_id("lemma_xor"), bit, other, ys.SigSpec(either))
            bit = ys.SigSpec(either)
        if inverted:
            inverse = module.addWire(new_id("lemma_not"), 1)
            module.addNot(new_id("lemma_not"), bit, ys.SigSpec(inverse))
            bit = ys.SigSpec(inverse)
        if result is not None:
            both = module.addWire(new_id("lemma_and"), 1)
            module.addAnd(new_id("lemma_and"), result, bit, ys.SigSpec(both))
            bit = ys.SigSpec(both)
        result = bit
    return result


lemma_count = {"equal": 0, "conditional": 0, "none": 0, "generated name": 0}  # the last, also in "equal"
lemma_outputs = []

# Power-up load of every flip-flop that the level has (before the counter's own flip-flop is added)
flops = [cell for cell in module.cells_.values() if cell.type.str() == "$dff"]
others = [cell.type.str() for cell in module.cells_.values()
          if cell.type.str().startswith("$") and ("ff" in cell.type.str() or "latch" in cell.type.str()
                                                  or cell.type.str().startswith("$mem"))
          and cell.type.str() != "$dff"]
if others:
    sys.exit(f"seq_miter_prep: FAIL, state that is not a plain flip-flop: {sorted(set(others))}")
init_bits = 0
for cell in flops:
    if cell.getParam(ID("\\CLK_POLARITY")).as_int() != 1 or cell.getPort(ID("\\CLK")) != clock:
        sys.exit(f"seq_miter_prep: FAIL, flip-flop {cell.name.str()} is not on the rising edge of clk")
    q = cell.getPort(ID("\\Q"))
    d = cell.getPort(ID("\\D"))
    init = ys.SigSpec()
    for bit in q.to_sigbit_vector():
        port = module.addWire(ID("\\init:" + bit_name(bit)), 1)
        port.port_input = True
        init.append(ys.SigSpec(port))
        init_bits += 1
        if os.environ.get("SEQ_LEMMAS"):
            lemma_outputs.append((bit_name(bit), ys.SigSpec(bit, 1)))
    loaded = module.addWire(new_id("load"), q.size())
    module.addMux(new_id("load_mux"), d, init, ys.SigSpec(first), ys.SigSpec(loaded))
    cell.setPort(ID("\\D"), ys.SigSpec(loaded))
if os.environ.get("SEQ_LEMMAS"):
    shown = module.addWire(ID("\\lemma:seq:count"), width)
    shown.port_output = True
    module.connect(ys.SigSpec(shown), ys.SigSpec(count_q))
for bit_label, q_bit in lemma_outputs:
    if bit_label.startswith("$"):
        lemma_count["generated name"] += 1
    rule = next((r for r in lemma_rules if r[0].fullmatch(bit_label)), None)
    shown = module.addWire(ID("\\lemma:" + bit_label), 1)
    shown.port_output = True
    if rule is None:
        module.connect(ys.SigSpec(shown), q_bit)
        lemma_count["equal"] += 1
    elif rule[1] == "-":
        shown.port_output = False
        lemma_count["none"] += 1
        rule[2][0] += 1
    else:
        module.addAnd(new_id("lemma"), q_bit, condition_bit(rule[1]), ys.SigSpec(shown))
        lemma_count["conditional"] += 1
        rule[2][0] += 1
# Invariants of one copy, "never CONDITION": from the end of the held reset on, CONDITION is never 1.
# The gold copy shows each as an output "never:N", 1 where it breaks, and the gate copy shows 0 there,
# so the miter requires the gold copy to keep it; the lemmas keep the gate copy's registers equal.
for index, text in enumerate(never_rules):
    shown = module.addWire(ID(f"\\never:{index}"), 1)
    shown.port_output = True
    if name == "gold":
        module.addAnd(new_id("never"), condition_bit(text), ys.SigSpec(at_end), ys.SigSpec(shown))
    else:
        module.connect(ys.SigSpec(shown), ys.SigSpec(ys.Const(0, 1)))
for rule in lemma_rules:
    if rule[2][0] == 0:
        sys.exit(f"seq_miter_prep: FAIL, lemma {rule[0].pattern} matches no flip-flop bit")
module.addDff(ID("\\seq:count_ff"), clock, ys.SigSpec(count_d), ys.SigSpec(count_q))

# Reset held low by the counter, then free
reset_wire = wire(reset)
reset_wire.port_input = False
free_reset = module.addWire(ID("\\" + reset + ":free"), 1)
free_reset.port_input = True
module.addAnd(ID("\\seq:reset_and"), ys.SigSpec(free_reset), ys.SigSpec(at_end), ys.SigSpec(reset_wire))

# Senders that share the reset: each named input is 0 at an edge that follows a reset edge
assumed = []
if os.environ.get("SEQ_ASSUME"):
    for line in open(os.environ["SEQ_ASSUME"]):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        if len(line) != 2 or line[0] != "after_reset":
            sys.exit(f"seq_miter_prep: FAIL, assumption line {' '.join(line)} is not after_reset INPUT")
        assumed.append(line[1])
if assumed:
    reset_seen = module.addWire(ID("\\seq:reset_seen"), 1)
    module.addDff(ID("\\seq:reset_seen_ff"), clock, ys.SigSpec(reset_wire), ys.SigSpec(reset_seen))
    for input_name in assumed:
        held = wire(input_name)
        if not held.port_input:
            sys.exit(f"seq_miter_prep: FAIL, {input_name} is not an input of the level")
        held.port_input = False
        free_input = module.addWire(ID("\\" + input_name + ":free"), held.width)
        free_input.port_input = True
        module.addAnd(new_id("after_reset"), ys.SigSpec(free_input), ys.SigSpec(reset_seen).repeat(held.width),
                      ys.SigSpec(held))

# Test inputs at 0
for input_name in zero_inputs:
    tied = wire(input_name)
    tied.port_input = False
    module.connect(ys.SigSpec(tied), ys.SigSpec(ys.Const(0, tied.width)))

# SRAM pins, shown only where the macro reads them
macros = {}
for port_wire in module.wires_.values():
    match = re.fullmatch(r"\\(.+)\.(" + "|".join(macro_pins) + r")", port_wire.name.str())
    if match and (port_wire.port_input or port_wire.port_output):
        macros.setdefault(match.group(1), {})[match.group(2)] = port_wire
for instance, pins in sorted(macros.items()):
    if set(pins) != set(macro_pins):
        sys.exit(f"seq_miter_prep: FAIL, macro {instance} has pins {sorted(pins)}")
    ce = ys.SigSpec(pins["ce_in"])
    write = module.addWire(ID(f"\\ram:{instance}.write"), 1)
    module.addAnd(new_id("ram_write"), ce, ys.SigSpec(pins["we_in"]), ys.SigSpec(write))
    for pin, enable in (("we_in", ce), ("addr_in", ce), ("wd_in", ys.SigSpec(write))):
        raw = pins[pin]
        raw.port_output = False
        shown = module.addWire(ID(f"\\ram:{instance}.{pin}"), raw.width)
        shown.port_output = True
        module.addAnd(new_id("ram_pin"), ys.SigSpec(raw), enable.repeat(raw.width),
                      ys.SigSpec(shown))
    pins["clk"].port_output = False
module.fixup_ports()

ys.run_pass("setundef -undriven -zero", design)
ys.run_pass("setundef -zero", design)
ys.run_pass("opt_clean", design)
ys.run_pass(f"rename {module.name.str()} {name}", design)
ys.run_pass(f"write_rtlil {target}", design)
print(f"seq_miter_prep: {name}: {len(flops)} flip-flops, {init_bits} power-up bits, {len(macros)} SRAM macros, "
      f"reset held for {reset_cycles} cycles, tied to 0: {' '.join(zero_inputs) or 'none'}"
      + (f", lemmas {lemma_count}, invariants {len(never_rules)}" if os.environ.get("SEQ_LEMMAS") else "")
      + (f", held at 0 after a reset edge: {' '.join(assumed)}" if assumed else ""))

# Leave at once: the interpreter's own teardown of the design crashes Yosys 0.69
sys.stdout.flush()
os._exit(0)
