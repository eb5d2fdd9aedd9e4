#!/usr/bin/env python3
# ============================================================================
# latency_check.py           Channel and link latency in register stages
# ============================================================================

import argparse
import glob
import os
import sys
import time

from netlist import Graph, NetlistError, read_liberty, read_modules

# Limits from the specification, in cycles
TOP_TO_PARTITION = 6
PARTITION_TO_NEIGHBOUR = 4

STRIPES = 4
DEPTH = 8

failures = 0


def verdict(name, ok, figure, details=()):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {figure}")
    details = list(details)
    for line in details[:10]:
        print(f"      {line}")
    if len(details) > 10:
        print(f"      and {len(details) - 10} more")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"latency_check: {failures} checks failed")
        sys.exit(1)
    print("latency_check: every check passed")
    sys.exit(0)


def channel_bits(module, port, channel, channels):
    """Bits of one channel of a bus that holds several side by side."""
    width = module.width(port) // channels
    return [f"{port}[{channel * width + index}]" for index in range(width)]


parser = argparse.ArgumentParser()
parser.add_argument("--top", default="build/flow_top/results/asap7/dog_top/base/1_2_yosys.v")
parser.add_argument("--stripe", default="build/flow/dog_stripe/results/asap7/dog_stripe/base/1_2_yosys.v")
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args()

# ============================================================================
# Netlists and cells
# ============================================================================

started = time.time()
modules = {}
kept = {}
for level, path in (("dog_top", args.top), ("dog_stripe", args.stripe)):
    try:
        found = read_modules(path)
    except (OSError, NetlistError) as error:
        verdict(f"{level} netlist", False, str(error))
        finish()
    if level not in found:
        verdict(f"{level} netlist", False, f"{path} holds no module {level}")
        finish()
    modules[level] = found[level]
    kept[level] = {name: module for name, module in found.items() if name != level}
top, stripe = modules["dog_top"], modules["dog_stripe"]

# Synthesis keeps the prefix adders and the scale product as modules of
# their own, one inside the other. Each must hold logic cells and kept
# modules alone, since it is passed as logic.
kept_modules = [module for level in kept.values() for module in level.values()]
wanted = {cell for module in [top, stripe] + kept_modules for cell, _, _ in module.instances}
libraries = sorted(glob.glob(os.path.join(args.platform, "lib/NLDM/*_SS_*.lib*")))
libraries += sorted(glob.glob(os.path.join(args.platform, "lib/NLDM/fake*.lib")))
if not libraries:
    verdict("Liberty", False, f"no Liberty files under {args.platform}")
    finish()
cells = read_liberty(libraries, wanted)

for level, found in kept.items():
    for name, module in found.items():
        stateful = sorted({cell for cell, _, _ in module.instances if cell not in found
                           and (cell not in cells or cells[cell]["kind"] != "logic")})
        if stateful:
            verdict(f"{level} kept module", False, f"{name} holds {', '.join(stateful[:3])}, not logic alone")
            finish()
if any(kept.values()):
    names = sorted(name.split("$")[0] for found in kept.values() for name in found)
    counts = {name: names.count(name) for name in names}
    print(f"INFO  {'kept modules':<34} " + ", ".join(f"{count} {name}" for name, count in counts.items())
          + ", passed as logic")

try:
    stripe_graph = Graph(stripe, cells, {}, kept["dog_stripe"])
    top_graph = Graph(top, cells, {"dog_stripe": stripe}, kept["dog_top"])
except NetlistError as error:
    verdict("netlist connectivity", False, str(error))
    finish()

registers = sum(1 for _, kind in stripe_graph.instances.values() if kind == "register")
top_registers = sum(1 for _, kind in top_graph.instances.values() if kind == "register")
print(f"INFO  {'netlists':<34} dog_stripe {len(stripe_graph.instances)} cells, {registers} registers; "
      f"dog_top {len(top_graph.instances)} cells, {top_registers} registers ({time.time() - started:.0f} s)")

# ============================================================================
# Partition ports
# ============================================================================

# Each input bit is classified once: captured by an input register, or
# passed through register stages to an output bit of the other edge.
port_model = {}


def input_class(bit, targets):
    net = stripe_graph.find(bit)
    frontier, stages, reached = [net], 0, []
    first = stripe_graph.fanout(net)
    if not first or any(stripe_graph.kind(point[0]) != "register" for point in first):
        return ("unregistered", [f"{bit} reaches {point[0]} {point[1]}" for point in first
                                 if stripe_graph.kind(point[0]) != "register"] or [f"{bit} reaches nothing"])
    if not targets:
        return ("register", 1)
    seen = set()
    while frontier and stages < DEPTH:
        stages += 1
        following = []
        for current in frontier:
            for instance, pin in stripe_graph.fanout(current):
                if instance == "port":
                    if bit_in(pin, targets):
                        reached.append((pin, stages - 1))
                    continue
                if stripe_graph.kind(instance) == "register" and instance not in seen:
                    seen.add(instance)
                    following.extend(net for _, net in stripe_graph.outputs[instance])
        frontier = following
    if len(reached) != 1:
        return ("unregistered", [f"{bit} reaches {len(reached)} bits of the other edge: {reached[:3]}"])
    return ("feedthrough", reached[0])


def bit_in(bit, ports):
    return bit.split("[")[0] in ports


def output_class(bit):
    starts = stripe_graph.fanin(stripe_graph.find(bit))
    if starts and all(point[0] == "constant" for point in starts):
        return ("tied", 0)
    loose = [point for point in starts if stripe_graph.kind(point[0]) != "register"]
    if not starts or loose:
        return ("unregistered", [f"{bit} is driven from {point[0]} {point[1]}" for point in loose] or [f"{bit} is undriven"])
    return ("register", 0)


def cycles(count):
    return f"{count} cycle" + ("" if count == 1 else "s")


problems = []
for port in ("w_dn_data", "w_dn_valid", "w_dn_kind", "e_dn_data", "e_dn_valid", "e_dn_kind",
             "w_up_data", "w_up_valid", "w_up_kind", "e_up_data", "e_up_valid", "e_up_kind"):
    if port not in stripe.direction:
        problems.append(f"dog_stripe has no port {port}")
if problems:
    verdict("partition ports", False, "", problems)
    finish()

# Down channels: channel 0 is captured, 1 to 3 pass east
for suffix in ("data", "valid", "kind"):
    for channel in range(STRIPES):
        for bit in channel_bits(stripe, f"w_dn_{suffix}", channel, STRIPES):
            port_model[bit] = input_class(bit, () if channel == 0 else (f"e_dn_{suffix}",))

# Up channels: east channels 0 to 2 pass west, the own channel leaves a register
for suffix in ("data", "valid", "kind"):
    for channel in range(STRIPES - 1):
        for bit in channel_bits(stripe, f"e_up_{suffix}", channel, STRIPES - 1):
            port_model[bit] = input_class(bit, (f"w_up_{suffix}",))
    for bit in channel_bits(stripe, f"w_up_{suffix}", 0, STRIPES):
        port_model[bit] = output_class(bit)

# Exchange links
link_inputs = [(port, bit) for port in stripe.direction if port.startswith(("w_x_", "e_x_"))
               and stripe.direction[port] == "input" for bit in stripe.bits(port)]
link_outputs = [(port, bit) for port in stripe.direction if port.startswith(("w_x_", "e_x_"))
                and stripe.direction[port] == "output" for bit in stripe.bits(port)]
for _, bit in link_inputs:
    port_model[bit] = input_class(bit, ())
for _, bit in link_outputs:
    port_model[bit] = output_class(bit)

loose = [line for entry in port_model.values() if entry[0] == "unregistered" for line in entry[1]]
feedthrough = [entry[1][1] for entry in port_model.values() if entry[0] == "feedthrough"]
verdict("partition port registers", not loose and link_inputs and link_outputs,
        f"{len(port_model)} bits, {len(feedthrough)} feedthrough bits of "
        f"{min(feedthrough, default=0)} to {max(feedthrough, default=0)} stages", loose)

tied = sorted(bit for bit, entry in port_model.items() if entry[0] == "tied")
if tied:
    print(f"INFO  {'tied outputs, not counted':<34} {', '.join(tied)}")

# ============================================================================
# Paths across the top
# ============================================================================

stripes = sorted(name for name, (cell, _) in top_graph.instances.items() if cell == "dog_stripe")
expected = [f"u_stripe{index}" for index in range(STRIPES)]
verdict("partition instances", stripes == expected, ", ".join(stripes) or "none")
if stripes != expected:
    finish()


def follow(instance, bit, stages, path, limit=DEPTH):
    """Arrivals (instance, input bit, stages) from a partition pin onward.

    A forwarded input bit continues from the output bit of the other edge;
    top registers on the way each add a stage.
    """
    entry = port_model.get(bit)
    if entry is None:
        return [("unknown", f"{instance} {bit}", stages, path)]
    if entry[0] == "register":
        return [(instance, bit, stages + entry[1], path)]
    if entry[0] != "feedthrough":
        return [("unregistered", f"{instance} {bit}", stages, path)]
    out_bit, count = entry[1]
    net = top_graph.net(instance, out_bit)
    step = f"{instance} {bit} to {out_bit} ({count} stage{'' if count == 1 else 's'})"
    return across(net, stages + count, path + [step], limit)


def across(net, stages, path, limit):
    arrivals = []
    for point, pin in top_graph.fanout(net):
        kind = top_graph.kind(point)
        if kind == "block":
            arrivals.extend(follow(point, pin, stages, path, limit))
        elif kind == "register" and limit > 0 and between_partitions(point):
            for _, out in top_graph.outputs[point]:
                arrivals.extend(across(out, stages + 1, path + [f"top register {point}"], limit - 1))
        elif kind == "register":
            arrivals.append(("top", point, stages + 1, path))
        else:
            arrivals.append(("elsewhere", f"{point} {pin}", stages, path))
    return arrivals


def between_partitions(register, limit=DEPTH):
    """A top register whose outputs reach partition pins alone, perhaps over more such registers, is a stage on the way."""
    ends = [point for _, out in top_graph.outputs[register] for point in top_graph.fanout(out)]
    if not ends or limit == 0:
        return False
    return all(top_graph.kind(point[0]) == "block" or
               (top_graph.kind(point[0]) == "register" and between_partitions(point[0], limit - 1)) for point in ends)


def launch(instance, bit):
    """Top registers that drive a partition input through logic alone."""
    starts = top_graph.fanin(top_graph.net(instance, bit))
    return [point for point in starts if top_graph.kind(point[0]) == "register"], \
           [point for point in starts if top_graph.kind(point[0]) != "register"]


# Down: from the top output register at u_stripe0 to the input register of u_stripeK
for target in range(STRIPES):
    worst, bits, problems, shown = 0, 0, [], None
    for suffix in ("data", "valid", "kind"):
        entry_bits = channel_bits(stripe, f"w_dn_{suffix}", target, STRIPES)
        own_bits = channel_bits(stripe, f"w_dn_{suffix}", 0, STRIPES)
        for entry_bit, own_bit in zip(entry_bits, own_bits):
            sources, others = launch("u_stripe0", entry_bit)
            if not sources or others:
                problems.append(f"u_stripe0 {entry_bit} is not driven by top registers alone: {others[:2]}")
                continue
            arrivals = follow("u_stripe0", entry_bit, 0, [f"top register {sources[0][0]}"])
            hits = [arrival for arrival in arrivals if arrival[0] == f"u_stripe{target}" and arrival[1] == own_bit]
            stray = [arrival for arrival in arrivals if arrival not in hits]
            if len(hits) != 1 or stray:
                problems.append(f"u_stripe0 {entry_bit}: {len(hits)} arrivals at u_stripe{target} {own_bit}, "
                                f"others {[(point[0], point[1]) for point in stray[:2]]}")
                continue
            bits += 1
            if shown is None or hits[0][2] > worst:
                worst = hits[0][2]
                shown = hits[0][3] + [f"u_stripe{target} {own_bit} input register"]
    ok = not problems and bits > 0 and worst <= TOP_TO_PARTITION
    verdict(f"top to u_stripe{target}", ok, f"{cycles(worst)} (limit {TOP_TO_PARTITION}), {bits} bits", problems)
    if shown:
        print("      " + " -> ".join(shown))

# Up: from the output register of u_stripeK to the first top register
for source in range(STRIPES):
    worst, bits, problems = 0, 0, []
    for suffix in ("data", "valid", "kind"):
        for bit in channel_bits(stripe, f"w_up_{suffix}", 0, STRIPES):
            if port_model[bit][0] != "register":
                problems.append(f"{bit} does not leave a register")
                continue
            net = top_graph.net(f"u_stripe{source}", bit)
            arrivals = across(net, 0, [], DEPTH)
            ends = [arrival for arrival in arrivals if arrival[0] == "top"]
            if not arrivals or len(ends) != len(arrivals):
                problems.append(f"u_stripe{source} {bit} reaches {[(point[0], point[1]) for point in arrivals[:2]]}")
                continue
            bits += 1
            worst = max(worst, max(arrival[2] for arrival in arrivals))
    state = "INFO" if not problems else "FAIL"
    print(f"{state}  {'u_stripe' + str(source) + ' to top':<34} {cycles(worst)}, {bits} bits")
    for line in problems[:10]:
        print(f"      {line}")
    if problems:
        failures += 1

# Exchange links, both ways and their credits
pairs = [("e_x_out_", "w_x_in_", 0, 1), ("w_x_in_credit", "e_x_out_credit", 1, 0),
         ("w_x_out_", "e_x_in_", 1, 0), ("e_x_in_credit", "w_x_out_credit", 0, 1)]
for west in range(STRIPES - 1):
    worst, bits, problems = 0, 0, []
    for sender, receiver, from_offset, to_offset in pairs:
        if sender.endswith("_"):
            senders = [(port, bit) for port, bit in link_outputs if port.startswith(sender) and not port.endswith("credit")]
        else:
            senders = [(port, bit) for port, bit in link_outputs if port == sender]
        if not senders:
            problems.append(f"dog_stripe has no {sender} outputs")
        for port, bit in senders:
            if port_model[bit][0] == "tied":
                continue
            from_instance = f"u_stripe{west + from_offset}"
            to_instance = f"u_stripe{west + to_offset}"
            want = receiver + bit[len(sender):]
            arrivals = across(top_graph.net(from_instance, bit), 0, [], DEPTH)
            hits = [arrival for arrival in arrivals if arrival[0] == to_instance and arrival[1] == want]
            if len(hits) != 1 or len(arrivals) != 1:
                problems.append(f"{from_instance} {bit} reaches {[(point[0], point[1]) for point in arrivals[:2]]}")
                continue
            bits += 1
            worst = max(worst, hits[0][2])
    ok = not problems and bits > 0 and worst <= PARTITION_TO_NEIGHBOUR
    verdict(f"u_stripe{west} and u_stripe{west + 1} links", ok,
            f"{cycles(worst)} (limit {PARTITION_TO_NEIGHBOUR}), {bits} bits", problems)

finish()
