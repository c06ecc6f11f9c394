#!/usr/bin/env python3
"""Finds what revision 2 changes in the frozen netlist, and the nets that the patch reads."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

import numpy as np

PATTERNS = 4096
SEED = 12

# Names as the RTL gives them; the register record maps them to instances.
RE_IN = "u_re_in/"
REGS = "u_regs/"
RESETS = {RE_IN: "u_clk_rst/rst_proc_q", REGS: "u_clk_rst/rst_ctl_q"}

# The patch reads these functions of the revision 1 state and ports.
ROLES = {
    "beat_valid": lambda v: v.reg(RE_IN + "in_valid_q"),
    "no_window": lambda v: ~v.reg(RE_IN + "active_q") & ~v.reg(RE_IN + "in_user_q"),
    "reset_proc": lambda v: v.reg(RESETS[RE_IN]),
    "reset_ctl": lambda v: v.reg(RESETS[REGS]),
    "read_take": lambda v: v.port("s_axil_arvalid") & ~v.reg(REGS + "read_ready_q") & ~v.reg(REGS + "rvalid_q"),
    "read_id": lambda v: v.word("s_axil_araddr", 0),
    "read_status": lambda v: v.word("s_axil_araddr", 2),
    "status_write": lambda v: v.port("s_axil_awvalid") & v.port("s_axil_wvalid")
    & ~v.reg(REGS + "write_ready_q") & ~v.reg(REGS + "bvalid_q")
    & v.word("s_axil_awaddr", 2) & v.port("s_axil_wstrb[0]"),
    "wdata_2": lambda v: v.port("s_axil_wdata[2]"),
}

# Registers whose output polarity the patch relies on, with the check that
# decides it: a synchronous reset, or the port that the register samples.
POLARITY_CHECKS = {
    RE_IN + "in_valid_q": ("reset", 0),
    RE_IN + "active_q": ("reset", 0),
    RE_IN + "in_user_q": ("port", "s_axis_re_tuser"),
    REGS + "read_ready_q": ("reset", 0),
    REGS + "rvalid_q": ("reset", 0),
    REGS + "write_ready_q": ("reset", 0),
    REGS + "bvalid_q": ("reset", 0),
    REGS + "framing_q": ("reset", 0),
    REGS + "aborted_q": ("reset", 0),
}

# The patch of rev2.tcl as the next state that it gives each register,
# from the roles, the new registers' states ("state") and the old data
# input of a changed register ("old"). Revision 2 must give the same.
def drop(v):
    return ROLES["beat_valid"](v) & ROLES["no_window"](v)


def status_clear(v):
    return ROLES["status_write"](v) & ROLES["wdata_2"](v)


def read_select(v, role):
    return ROLES["read_take"](v) & ROLES[role](v)


PATCH = {
    RE_IN + "dropped_hold_q": lambda v, state, old: ~ROLES["reset_proc"](v) & drop(v),
    RE_IN + "dropped_event_q": lambda v, state, old: ~ROLES["reset_proc"](v) & (drop(v) | state(RE_IN + "dropped_hold_q")),
    REGS + "dropped_q": lambda v, state, old: ~ROLES["reset_ctl"](v)
    & (state(RE_IN + "dropped_event_q") | state(REGS + "dropped_q") & ~status_clear(v)),
    REGS + "rdata_q[0]": lambda v, state, old: old & ~read_select(v, "read_id"),
    REGS + "rdata_q[1]": lambda v, state, old: old | read_select(v, "read_id"),
    REGS + "rdata_q[2]": lambda v, state, old: old | read_select(v, "read_status") & state(REGS + "dropped_q"),
}

# Registers of revision 1 that the patch's registers stand beside, for their
# clock leaf.
SIBLINGS = [RE_IN + "framing_hold_q", RE_IN + "framing_event_q", REGS + "framing_q"]

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|fake)")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def fail(message):
    print("eco nets: " + message + "  FAIL")
    sys.exit(1)


def cell_kind(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def read_functions(paths):
    """Combinational cell kind -> {output pin: (function, input pins)}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = re.split(r"\n\s*cell\s*\(", text)[1:]
        for cell in cells:
            name = re.match(r"\s*\"?(\w+)", cell).group(1)
            if re.search(r"\b(ff|latch|statetable)\s*\(", cell):
                continue
            outputs = {}
            for pin in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                pin_name = re.match(r"\s*\"?(\w+)", pin).group(1)
                found = re.search(r"\n\s*function\s*:\s*\"([^\"]+)\"", pin)
                if re.search(r"direction\s*:\s*output", pin) and found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                    function = eval("lambda %s: %s" % (", ".join(inputs), expression))
                    outputs[pin_name] = (function, inputs)
            if outputs:
                functions[cell_kind(name)] = outputs
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", body):
            pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def read_record(path):
    """RTL register name -> (instance, QN holds the complement)."""
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            source, fate, instance, pin, polarity = line.rstrip("\n").split("\t")[:5]
            if fate == "kept":
                registers[source] = (instance, polarity == "inverted")
    return registers


class Netlist:
    def __init__(self, label, netlist_path, record_path, functions):
        self.label = label
        self.ports, self.instances = read_netlist(netlist_path)
        self.record = read_record(record_path)
        self.functions = functions
        self.inverted = {instance: inverted for instance, inverted in self.record.values()}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.order = self.combinational_order()

    def instance(self, rtl_name):
        if rtl_name not in self.record:
            fail("%s: no register %s in the register record" % (self.label, rtl_name))
        return self.record[rtl_name][0]

    def is_sequential(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or name.startswith("spare_") and master.startswith("SDF")

    def combinational_order(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if self.is_sequential(name) or cell_kind(master) not in self.functions:
                continue
            inputs = {net for pin, net in pins.items() if pin not in OUTPUT_PINS}
            sources = {net for net in inputs if net in self.driver and not self.is_sequential(self.driver[net][0])
                       and cell_kind(self.instances[self.driver[net][0]][0]) in self.functions}
            waiting[name] = len(sources)
            for net in sources:
                users[self.driver[net][0]].append(name)
            if not sources:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            fail("%s: %d cells on a combinational loop" % (self.label, len(waiting) - len(order)))
        return order

    def simulate(self, values):
        """Net values for one set of state, port and macro values."""
        nets = {}
        for port, direction in self.ports.items():
            if direction == "input":
                nets[port] = values.port(port)
        for name, (master, pins) in self.instances.items():
            if not self.is_sequential(name):
                continue
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                if master.startswith("fake") or master.startswith("ICG"):
                    nets[net] = values.free(name + "/" + pin)
                elif name in self.inverted:
                    state = values.state(name)
                    nets[net] = ~state if self.inverted[name] == (pin == "QN") else state
                else:
                    nets[net] = values.free(name + "/" + pin)
        for name in self.order:
            master, pins = self.instances[name]
            for pin, (function, inputs) in self.functions[cell_kind(master)].items():
                if pin not in pins:
                    continue
                result = function(*[nets.get(pins.get(each), values.zero) for each in inputs])
                if isinstance(result, int):
                    result = values.zero | bool(result)
                nets[pins[pin]] = result
        return nets


class Values:
    """Random values of every state bit, port and free output, with the
    address ports biased to low word addresses so that decodes show."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.random = np.random.default_rng(SEED)
        self.zero = np.zeros(PATTERNS, dtype=bool)
        self.cache = {}
        self.forced = {}
        self.addresses = {}
        for bus in ("s_axil_araddr", "s_axil_awaddr"):
            words = self.random.integers(0, 1024, PATTERNS)
            low = self.random.random(PATTERNS) < 0.5
            words[low] = self.random.integers(0, 8, int(low.sum()))
            self.addresses[bus] = words

    def bits(self, key):
        if key not in self.cache:
            self.cache[key] = self.random.random(PATTERNS) < 0.5
        return self.cache[key]

    def port(self, name):
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if bus and bus.group(1) in self.addresses and int(bus.group(2)) >= 2:
            return (self.addresses[bus.group(1)] >> (int(bus.group(2)) - 2) & 1).astype(bool)
        return self.bits("port:" + name)

    def word(self, bus, value):
        return self.addresses[bus] == value

    def state(self, instance):
        if instance in self.forced:
            return self.zero | self.forced[instance]
        return self.bits("state:" + instance)

    def reg(self, rtl_name):
        return self.state(self.netlist.instance(rtl_name))

    def free(self, key):
        return self.bits("free:" + key)


def signature_key(bits):
    return np.packbits(bits).tobytes()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen layout")
    parser.add_argument("--base-record", required=True, help="register record of the frozen synthesis")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--patched-record", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="net table for the ECO script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    base = Netlist("frozen netlist", args.base, args.base_record, functions)
    patched = Netlist("patched netlist", args.patched, args.patched_record, functions)
    lines = []

    # Same values for both netlists, keyed by instance and port names.
    values = Values(base)
    base_nets = base.simulate(values)
    patched_nets = patched.simulate(values)

    # logic that differs: registers, SRAM inputs and output ports
    def next_state(netlist, nets, name):
        return nets.get(netlist.instances[name][1].get("D"))

    base_registers = {name for name in base.inverted if name in base.instances}
    patched_registers = {name for name in patched.inverted if name in patched.instances}
    added = sorted(patched_registers - base_registers)
    removed = sorted(base_registers - patched_registers)
    changed = []
    for name in sorted(base_registers & patched_registers):
        old = next_state(base, base_nets, name)
        new = next_state(patched, patched_nets, name)
        if old is None or new is None:
            fail("register %s has no data input" % name)
        if not np.array_equal(old, new):
            changed.append(name)
    outputs = [port for port, direction in base.ports.items() if direction == "output" and not port.startswith("scan_out")]
    changed_outputs = [port for port in outputs if not np.array_equal(base_nets.get(port, values.zero), patched_nets.get(port, values.zero))]
    changed_macro_pins = []
    for name, (master, pins) in base.instances.items():
        if not master.startswith("fake"):
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or "clk" in pin or name not in patched.instances:
                continue
            patched_net = patched.instances[name][1].get(pin)
            if not np.array_equal(base_nets.get(net, values.zero), patched_nets.get(patched_net, values.zero)):
                changed_macro_pins.append(name + "/" + pin)

    lines.append("tni revision 2 against the frozen netlist, %d random states and inputs" % PATTERNS)
    lines.append("registers added:   " + " ".join(added))
    lines.append("registers removed: " + (" ".join(removed) or "none"))
    lines.append("next state changed: " + " ".join(changed))
    lines.append("outputs changed:   " + (" ".join(changed_outputs) or "none"))
    lines.append("SRAM inputs changed: " + (" ".join(changed_macro_pins) or "none"))

    # A register kept in both netlists must hold the same polarity in both,
    # or its data inputs are not comparable.
    flipped = [rtl for rtl, (instance, inverted) in base.record.items()
               if rtl in patched.record and patched.record[rtl][1] != inverted]
    if flipped:
        fail("%d registers change polarity between the netlists, first %s" % (len(flipped), flipped[0]))

    # The patch's table, evaluated on the frozen netlist's nets, against the
    # patched netlist's next state. The second pass holds both resets, since
    # rdata_q has no reset and loads during one.
    lines.append("")
    lines.append("the patch's next state against the patched netlist's, by register")
    mismatches = []
    for label, forced in (("random", False), ("both resets held", True)):
        if forced:
            for netlist in (base, patched):
                for reset in RESETS.values():
                    values.forced[netlist.instance(reset)] = True
            old_nets = base.simulate(values)
            new_nets = patched.simulate(values)
        else:
            old_nets, new_nets = base_nets, patched_nets

        def state(rtl_name):
            return values.state(patched.instance(rtl_name))

        for rtl_name, function in PATCH.items():
            instance, inverted = patched.record.get(rtl_name, (None, None))
            if instance is None:
                fail("no register %s in the patched netlist's record" % rtl_name)
            old = next_state(base, old_nets, instance) if instance in base.instances else values.zero
            expected = function(values, state, old)
            got = next_state(patched, new_nets, instance)
            if not inverted:
                got = ~got
            wrong = int(np.count_nonzero(expected != got))
            lines.append("  %-28s %-17s %4d of %d patterns differ" % (rtl_name, label, wrong, PATTERNS))
            if wrong:
                mismatches.append("%s (%s)" % (rtl_name, label))
        values.forced.clear()
    if mismatches:
        print("\n".join(lines))
        fail("the patch does not give revision 2's next state for " + ", ".join(mismatches))

    # polarity of the registers that the patch reads, from their data input
    lines.append("")
    lines.append("register output polarity, decided from the netlist and compared with the register record")
    polarity = {}
    for rtl_name, (check, argument) in POLARITY_CHECKS.items():
        instance = base.instance(rtl_name)
        if check == "reset":
            reset = base.instance(RESETS[rtl_name.split("/")[0] + "/"])
            values.forced[reset] = True
            data = next_state(base, base.simulate(values), instance)
            values.forced.clear()
            if data.all() == data.any():
                stored_complement = bool(data[0]) != bool(argument)
            else:
                fail("%s: data input is not constant in reset" % rtl_name)
        else:
            data = next_state(base, base_nets, instance)
            sampled = values.port(argument)
            if np.array_equal(data, sampled):
                stored_complement = False
            elif np.array_equal(data, ~sampled):
                stored_complement = True
            else:
                fail("%s: data input is not %s" % (rtl_name, argument))
        # The flop stores D and QN drives its complement, so a flop that
        # stores the RTL value has QN inverted.
        inverted = not stored_complement
        if inverted != base.inverted[instance]:
            fail("%s: QN %s by the netlist, but the register record says otherwise"
                 % (rtl_name, "inverted" if inverted else "true"))
        lines.append("  %-28s QN %s" % (rtl_name, "inverted" if inverted else "true"))
        polarity[rtl_name] = "inverted" if inverted else "true"

    # nets of each role, in either polarity
    tcl = ["# written by eco/rev2_nets.py from %s" % args.base, ""]
    rtl_names = {instance: rtl for rtl, (instance, _) in patched.record.items()}
    for name in added:
        tcl.append("dict set eco_added %s {%s}" % (rtl_names[name], name))
    for rtl, sense in polarity.items():
        tcl.append("dict set eco_polarity %s %s" % (rtl, sense))
    for rtl in list(POLARITY_CHECKS) + SIBLINGS + list(RESETS.values()):
        tcl.append("dict set eco_registers %s {%s}" % (rtl, base.instance(rtl)))
    tcl.append("set eco_changed {%s}" % " ".join("{%s}" % name for name in changed))
    tcl.append("set eco_changed_outputs {%s}" % " ".join(changed_outputs))
    by_signature = defaultdict(list)
    for net, bits in base_nets.items():
        if net.startswith("spare_") or net in base.ports and base.ports[net] == "output":
            continue
        by_signature[signature_key(bits)].append(net)
    lines.append("")
    lines.append("nets by role (true: the net is the function; complement: its inverse)")
    for role, function in ROLES.items():
        target = function(values)
        if target.all() or not target.any():
            fail("role %s is constant over the patterns, so it cannot be told apart" % role)
        candidates = [(net, "true") for net in by_signature.get(signature_key(target), [])]
        candidates += [(net, "complement") for net in by_signature.get(signature_key(~target), [])]
        if not candidates:
            fail("no net of the frozen netlist is %s or its complement" % role)
        lines.append("  %-13s %s" % (role, " ".join("%s(%s)" % pair for pair in sorted(candidates))))
        tcl.append("dict set eco_roles %s {%s}" % (role, " ".join("{{%s} %s}" % pair for pair in sorted(candidates))))

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
