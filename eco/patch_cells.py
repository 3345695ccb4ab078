# ============================================================================
# patch_cells.py    Copy the changed logic cones into the start layout
# ============================================================================

import collections
import hashlib
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

START_ODB   = os.environ["PATCH_START_ODB"]
OLD_NETLIST = os.environ["PATCH_OLD_NETLIST"]
NEW_NETLIST = os.environ["PATCH_NEW_NETLIST"]
OLD_CHAINS  = os.environ["PATCH_OLD_CHAINS"]
OUT_ODB     = os.environ["PATCH_OUT_ODB"]
OUT_CHAINS  = os.environ["PATCH_OUT_CHAINS"]
OUT_REPORT  = os.environ["PATCH_OUT_REPORT"]
RESTRUCTURE = os.environ["PATCH_RESTRUCTURED"]

KIT         = os.environ["PATCH_KIT"]
WORK        = os.path.dirname(OUT_REPORT)

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import BUFFER, SEQUENTIAL, Netlist, PatchError, read_liberty, simulate  # noqa: E402

SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$")

report_lines = []


def report(text=""):
    print(text)
    report_lines.append(text)


def fail(text):
    report("patch: ERROR " + text)
    with open(OUT_REPORT, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    sys.exit(1)


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def base_function(master):
    return re.sub(r"x(p?\d+(p\d+)?)f?_ASAP7_75t_\w+$", "", master)


# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

tech   = Tech()
design = Design(tech)
design.readDb(START_ODB)
db     = tech.getDB()
block  = db.getChip().getBlock()

try:
    liberty = read_liberty(KIT)
except PatchError as error:
    fail(str(error))


def master_outputs(master_name):
    if master_name not in liberty:
        fail(f"cell {master_name} is not in the Liberty files")
    return {pin.rstrip("[]") for pin, (direction, function) in liberty[master_name].items()
            if direction == "output"}


# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

try:
    old = Netlist(OLD_NETLIST, liberty)
    new = Netlist(NEW_NETLIST, liberty)
except PatchError as error:
    fail(str(error))
old_endpoints = old.endpoints()
new_endpoints = new.endpoints()

# Every gate of the old netlist, by signature, for reuse
for net in old.driver:
    old.signature(net)

removed_endpoints = sorted(set(old_endpoints) - set(new_endpoints))
removed_registers = sorted({name for name, pin in removed_endpoints if name != "port"})
if removed_registers:
    fail(f"{len(removed_registers)} boundary cells of release 1.0 are gone: {removed_registers[:5]}")

added_cells = sorted({name for name, pin in new_endpoints
                      if name != "port" and name not in old.cells})
# Synthesis maps unchanged logic differently where the netlist around it
# changed, so cones that differ in structure are simulated on shared random
# boundary values, eight rounds of 65,536 patterns. Those whose values differ
# are copied, and so is every cone that reads a new register. Sign-off's
# equivalence check proves the patched layout against the new netlist.
PATTERNS  = 65536
ROUNDS    = 8
different = sorted(key for key, value in new_endpoints.items()
                   if key in old_endpoints and old_endpoints[key] != value)
simulated  = set()
old_traces = collections.defaultdict(bytes)
new_traces = collections.defaultdict(bytes)


def trace(value):
    return hashlib.blake2b(value.to_bytes(PATTERNS // 8, "little"), digest_size=16).digest()


try:
    for seed in range(1, ROUNDS + 1):
        (old_values, old_nets), (new_values, new_nets) = simulate([old, new], PATTERNS, seed)
        simulated |= {key for key in different if old_values[key] != new_values[key]}
        for net, value in old_nets.items():
            old_traces[net] += trace(value)
        for net, value in new_nets.items():
            new_traces[net] += trace(value)
        del old_nets, new_nets
except PatchError as error:
    fail(str(error))

# Old gate nets by their simulated values, for reuse in the copied cones.
# Nets that held one value throughout are left out.
constant_traces = {trace(0) * ROUNDS, trace((1 << PATTERNS) - 1) * ROUNDS}
old_by_trace = {}
for net, value in old_traces.items():
    if value not in constant_traces:
        old_by_trace.setdefault(value, net)

new_boundaries = {name for name, pin in new_endpoints if name != "port" and name not in old.cells}


def reads_new_register(endpoint):
    for net in new.cone(new.endpoint_net(endpoint)) + [new.endpoint_net(endpoint)]:
        if net in new.driver:
            name, pin = new.driver[net]
            for p, source in new.inputs(name) if not new.boundary(name) else []:
                key = new.boundary_key(source)
                if key and key[0] == "boundary" and key[1] in new_boundaries:
                    return True
            if new.boundary(name) and name in new_boundaries:
                return True
    return False


reading = {key for key in different if reads_new_register(key)}
changed = sorted(simulated | reading)
same    = [key for key in different if key not in simulated and key not in reading]
clock_changes = [key for key in changed if key[1] in ("CLK", "GCLK")]
if clock_changes:
    fail(f"clock pins changed, which the patch does not handle: {clock_changes[:5]}")

# Cones that equiv cannot decide against the new netlist in the structure of
# release 1.0 (parity trees that synthesis regrouped) are copied from the new
# netlist as well, by structure only, so that the layout has the new
# netlist's gates there. eco/restructured.txt names them.
def restructure_patterns(path):
    patterns = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if "/" in line:
            instance, pin = line.split("/", 1)
            patterns.append((line, re.compile(re.escape(instance) + "$"), pin))
        else:
            text = re.escape(line).replace(re.escape("[*]"), r"\[\d+\]")
            patterns.append((line, re.compile(text + r"\$"), "D"))
    if not patterns:
        fail(f"{path} names no cone")
    return patterns


restructure_lines = restructure_patterns(RESTRUCTURE)
restructure_hits  = collections.Counter()
forced = []
for key in sorted(new_endpoints):
    name, pin = key
    for line, pattern, wanted in restructure_lines:
        if pin == wanted and pattern.match(name):
            restructure_hits[line] += 1
            if key in same:
                forced.append(key)
            break
unmatched = [line for line, pattern, wanted in restructure_lines if not restructure_hits[line]]
if unmatched:
    fail(f"{len(unmatched)} lines of {RESTRUCTURE} match no endpoint: {unmatched[:5]}")

report("Patch of the start layout")
report(f"  start database       {START_ODB}")
report(f"  old netlist          {OLD_NETLIST} ({len(old.cells)} cells)")
report(f"  new netlist          {NEW_NETLIST} ({len(new.cells)} cells)")
report(f"  added boundary cells {len(added_cells)}")
report(f"  restructured cones   {len(different)}, {len(simulated)} differ in simulation "
       f"({ROUNDS} x {PATTERNS} patterns), {len(reading)} read a new register, {len(same)} kept")
report(f"  restructured inputs  {len(forced)} of {sum(restructure_hits.values())} named in "
       f"{os.path.basename(RESTRUCTURE)} ({len(restructure_lines)} lines), copied by structure")
report(f"  changed inputs       {len(changed)} on {len({n for n, p in changed})} existing cells")
for name, pin in changed:
    report(f"    {name}/{pin}")

# ----------------------------------------------------------------------------
# New boundary cells
# ----------------------------------------------------------------------------

created_insts = []
created_nets  = []
net_counter   = [0]


def new_net():
    while True:
        net_counter[0] += 1
        name = f"patch_net_{net_counter[0]}"
        if block.findNet(name) is None:
            break
    net = odb.dbNet_create(block, name)
    created_nets.append(net)
    return net


def create_inst(master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"master {master_name} is not in the libraries")
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"instance {name} could not be created")
    created_insts.append(inst)
    return inst


scan_enable = block.findBTerm("scan_en")
if scan_enable is None:
    fail("the start database has no scan_en port")

for name in added_cells:
    master = new.cells[name][0]
    match = SCAN_TWIN.match(master)
    if not match:
        fail(f"added cell {name} is a {master}, which has no scan twin here")
    inst = create_inst(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", odb_name(name))
    inst.findITerm("QN").connect(new_net())

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

resolved_normal = {}
reused_gates = collections.Counter()
gate_counter = [0]


def port_net(port):
    bterm = block.findBTerm(port)
    if bterm is None:
        fail(f"port {port} is not in the start database")
    net = bterm.getNet()
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
        buffer = loads[0].getInst()
        return buffer.findITerm("Y").getNet()
    return net


def boundary_net(name, pin):
    inst = block.findInst(odb_name(name))
    if inst is None:
        fail(f"boundary cell {name} is not in the start database")
    term = inst.findITerm(pin)
    if term is None:
        fail(f"{name} has no pin {pin} in the start database")
    net = term.getNet()
    if net is None:
        net = new_net()
        term.connect(net)
    return net


def reusable(signature):
    """The start database's net for a gate of release 1.0's netlist."""
    if signature not in old.gate_of:
        return None
    name, pin = old.gate_of[signature]
    inst = block.findInst(odb_name(name))
    if inst is None:
        return None
    if base_function(inst.getMaster().getName()) != base_function(old.cells[name][0]):
        return None
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        return None
    reused_gates[base_function(inst.getMaster().getName())] += 1
    return term.getNet()


def reusable_net(old_net):
    """The start database's net for a gate net of release 1.0's netlist that
    simulates to the same values."""
    name, pin = old.driver[old_net]
    inst = block.findInst(odb_name(name))
    if inst is None:
        return None
    if base_function(inst.getMaster().getName()) != base_function(old.cells[name][0]):
        return None
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        return None
    simulated_reuse[0] += 1
    return term.getNet()


simulated_reuse = [0]


resolved_exact = {}


def resolve(net, exact=False):
    """The start database's net that carries the new netlist's net. In exact
    mode a gate of the start database stands in only for a gate of the same
    structure, never for one that merely simulates alike."""
    resolved = resolved_exact if exact else resolved_normal
    stack = [net]
    while stack:
        current = stack[-1]
        signature = new.signature(current)
        if signature in resolved:
            stack.pop()
            continue
        if current not in new.driver:
            if current not in new.ports:
                fail(f"net {current} of the new netlist has no driver")
            resolved[signature] = port_net(current)
            stack.pop()
            continue
        name, pin = new.driver[current]
        master, pins = new.cells[name]
        if new.boundary(name):
            resolved[signature] = boundary_net(name, pin)
            stack.pop()
            continue
        inputs = [(p, n) for p, n in sorted(pins.items()) if p not in master_outputs(master)]
        if BUFFER.match(master):
            source = new.signature(inputs[0][1])
            if source not in resolved:
                stack.append(inputs[0][1])
                continue
            resolved[signature] = resolved[source]
            stack.pop()
            continue
        found = reusable(signature)
        if found is None and not exact and new_traces.get(current) in old_by_trace:
            found = reusable_net(old_by_trace[new_traces[current]])
        if found is not None:
            resolved[signature] = found
            stack.pop()
            continue
        waiting = [n for p, n in inputs if new.signature(n) not in resolved]
        if waiting:
            stack.extend(waiting)
            continue
        gate_counter[0] += 1
        inst = create_inst(master, f"patch_{gate_counter[0]}")
        for p, n in inputs:
            inst.findITerm(p).connect(resolved[new.signature(n)])
        output = new_net()
        inst.findITerm(pin).connect(output)
        for other, other_net in pins.items():
            if other in master_outputs(master) and other != pin:
                fail(f"gate {name} ({master}) has two outputs")
        resolved[signature] = output
        stack.pop()
    return resolved[new.signature(net)]


# Connect every changed or new input
rewired     = []
loose_nets  = []
rerouted    = set()
for name in added_cells:
    master, pins = new.cells[name]
    for pin in pins:
        if pin not in master_outputs(master) and pin != "CLK":
            rewired.append((name, pin))
rewired += [(name, pin) for name, pin in changed]

def endpoint_term(name, pin):
    """The start database's pin that the new netlist's endpoint drives."""
    if name != "port":
        return block.findInst(odb_name(name)).findITerm(pin)
    bterm = block.findBTerm(pin)
    drivers = [term for term in bterm.getNet().getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not BUFFER.match(drivers[0].getInst().getMaster().getName()):
        fail(f"output port {pin} has no output buffer in the start database")
    return drivers[0].getInst().findITerm("A")


def rewire(name, pin, exact):
    net = resolve(new.endpoint_net((name, pin)), exact)
    term = endpoint_term(name, pin)
    if term is None:
        fail(f"{name} has no pin {pin} in the start database")
    previous = term.getNet()
    if previous is not None and previous.getId() == net.getId():
        return
    if previous is not None:
        term.disconnect()
        loose_nets.append(previous)
        rerouted.add(previous.getName())
    term.connect(net)


for name, pin in rewired:
    rewire(name, pin, False)
for name, pin in forced:
    rewire(name, pin, True)
rewired += forced

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Gates that no longer drive anything are taken out of their nets, and out
# of the layout once the new flops have their clocks (below).
def signal_terms(inst):
    return [term for term in inst.getITerms()
            if term.getSigType() not in ("POWER", "GROUND")]


dead = []
while loose_nets:
    net = loose_nets.pop()
    if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
        continue
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1:
        continue
    inst = drivers[0]
    master = inst.getMaster().getName()
    if SEQUENTIAL.match(master) or inst.getMaster().getType() != "CORE" or inst.isDoNotTouch():
        continue
    for term in signal_terms(inst):
        if term.getNet() is None:
            continue
        if term.isInputSignal():
            loose_nets.append(term.getNet())
        rerouted.add(term.getNet().getName())
        term.disconnect()
    dead.append(inst)

# ----------------------------------------------------------------------------
# Clocks and scan enable of the new flops
# ----------------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def net_neighbours(inst):
    points = []
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getName() == "scan_en" or len(net.getITerms()) > 40:
            continue
        for other in net.getITerms():
            other_inst = other.getInst()
            if other_inst.getId() != inst.getId() and other_inst.isPlaced():
                points.append(centre(other_inst))
    return points


# First placement guess: the mean of placed neighbours, spread to new cells.
# The new flops keep it (up to legalisation); the copied gates start from it
# in global placement (below).
for step in range(12):
    for inst in created_insts:
        points = net_neighbours(inst)
        if points:
            x = sum(p[0] for p in points) // len(points)
            y = sum(p[1] for p in points) // len(points)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")

unplaced = [inst.getName() for inst in created_insts if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} new cells have no placed neighbour: {unplaced[:5]}")

# Existing flops on each clock, by the clock source in the new netlist
flops_by_clock = collections.defaultdict(list)
for name, (master, pins) in new.cells.items():
    if name in old.cells and master.startswith("DFF"):
        inst = block.findInst(odb_name(name))
        if inst is not None:
            flops_by_clock[pins.get("CLK")].append(inst)


def nearest(insts, point, accept=lambda inst: True):
    best, best_distance = None, None
    for inst in insts:
        if not accept(inst):
            continue
        x, y = centre(inst)
        distance = abs(x - point[0]) + abs(y - point[1])
        if best_distance is None or distance < best_distance:
            best, best_distance = inst, distance
    return best


for name in added_cells:
    inst = block.findInst(odb_name(name))
    clock = new.cells[name][1].get("CLK")
    neighbour = nearest(flops_by_clock.get(clock, []), centre(inst))
    if neighbour is None:
        fail(f"no start flop shares the clock {clock} of {name}")
    inst.findITerm("CLK").connect(neighbour.findITerm("CLK").getNet())
    inst.findITerm("SE").connect(neighbour.findITerm("SE").getNet())

# ----------------------------------------------------------------------------
# Removal of dead gates
# ----------------------------------------------------------------------------

# Dead gates leave the layout, and their sites are free for the copied gates.
# What each one was and where it stood is kept, so that a copied gate that
# lands beside a dead gate of its own function can take that gate over.
def grid_key(point, step):
    return (point[0] // step, point[1] // step)


def signal_pins(master):
    return tuple(sorted(mterm.getName() for mterm in master.getMTerms()
                        if mterm.getSigType() not in ("POWER", "GROUND")))


dead_gates = []
for inst in dead:
    dead_gates.append((inst.getName(), inst.getMaster(), inst.getLocation(), inst.getOrient(),
                       centre(inst), signal_pins(inst.getMaster())))
    odb.dbInst_destroy(inst)

# Nets that lost their last pin
for net in list(block.getNets()):
    if not net.getITerms() and not net.getBTerms() and not net.isSpecial():
        odb.dbNet_destroy(net)

# ----------------------------------------------------------------------------
# Placement in free sites
# ----------------------------------------------------------------------------

# Fill is taken out and put back after routing. Every start cell is locked.
# The copied gates are placed by global placement around the locked cells, at
# the floorplan's target density; the new flops stay beside their loads, as
# guessed above. Detailed placement then legalises the new cells alone.
PLACE_DENSITY = 0.60

design.evalTclString("remove_fillers")
created_ids = {inst.getId() for inst in created_insts}
locked = []
for inst in block.getInsts():
    if inst.getId() not in created_ids and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)

gates = [inst for inst in created_insts if not SEQUENTIAL.match(inst.getMaster().getName())]
for inst in created_insts:
    if SEQUENTIAL.match(inst.getMaster().getName()):
        inst.setPlacementStatus("LOCKED")
design.evalTclString(f"global_placement -density {PLACE_DENSITY}")
for inst in created_insts:
    inst.setPlacementStatus("PLACED")

# A copied gate whose global place lies within TAKEOVER_RADIUS of a dead gate
# of the same function and pins takes that gate over: the start cell comes
# back in its own site, size and orientation, with the copied gate's
# connections, and the copied cell is dropped. Nearest pairs go first, one
# gate each. Such start cells stay in the layout (and out of the frozen
# table); the dead gates left over are the start cells removed.
TAKEOVER_RADIUS = 2.0
unit = block.getDbUnitsPerMicron()
radius = int(TAKEOVER_RADIUS * unit)
dead_by_kind = collections.defaultdict(lambda: collections.defaultdict(list))
for index, (name, master, location, orient, point, pins) in enumerate(dead_gates):
    dead_by_kind[(base_function(master.getName()), pins)][grid_key(point, radius)].append(index)

pairs = []
for inst in gates:
    kind = (base_function(inst.getMaster().getName()), signal_pins(inst.getMaster()))
    if kind not in dead_by_kind:
        continue
    point = centre(inst)
    gx, gy = grid_key(point, radius)
    for bx in (gx - 1, gx, gx + 1):
        for by in (gy - 1, gy, gy + 1):
            for index in dead_by_kind[kind].get((bx, by), []):
                other = dead_gates[index][4]
                distance = abs(other[0] - point[0]) + abs(other[1] - point[1])
                if distance <= radius:
                    pairs.append((distance, inst.getId(), index, inst))

reconnected = []
reconnected_by_function = collections.Counter()
taken_gates, taken_dead = set(), set()
for distance, inst_id, index, inst in sorted(pairs, key=lambda pair: pair[:3]):
    if inst_id in taken_gates or index in taken_dead:
        continue
    taken_gates.add(inst_id)
    taken_dead.add(index)
    name, master, location, orient, point, pins = dead_gates[index]
    start_cell = odb.dbInst_create(block, master, name)
    if start_cell is None:
        fail(f"dead start gate {name} could not be put back")
    start_cell.setOrient(orient)
    start_cell.setLocation(*location)
    start_cell.setPlacementStatus("LOCKED")
    locked.append(start_cell)
    for term in signal_terms(inst):
        if term.getNet() is not None:
            start_cell.findITerm(term.getMTerm().getName()).connect(term.getNet())
    odb.dbInst_destroy(inst)
    reconnected.append(start_cell)
    reconnected_by_function[base_function(master.getName())] += 1
created_insts = [inst for inst in created_insts if inst.getId() not in taken_gates]
removed = sorted((name, master.getName()) for index, (name, master, location, orient, point, pins)
                 in enumerate(dead_gates) if index not in taken_dead)

design.evalTclString("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
design.evalTclString("check_placement -verbose")

report(f"  gates reused         {sum(reused_gates.values())} by structure, "
       f"{simulated_reuse[0]} by simulated value")
report(f"  cells created        {len(created_insts)} ({len(added_cells)} flops, "
       f"{len(created_insts) - len(added_cells)} gates; {gate_counter[0]} gates copied)")
report(f"  gates reconnected    {len(reconnected)} dead start gates took over copied gates within "
       f"{TAKEOVER_RADIUS} um of their global place: "
       + ", ".join(f"{f} {c}" for f, c in sorted(reconnected_by_function.items())))
report(f"  start cells removed  {len(removed)}")
for name, master in removed:
    report(f"    {name} ({master})")

created_by_master = collections.Counter(inst.getMaster().getName() for inst in created_insts)
report("  created masters      " + ", ".join(f"{m} {c}" for m, c in sorted(created_by_master.items())))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains = json.load(open(OLD_CHAINS))
position = {}
for chain in chains["chains"]:
    for index, flop in enumerate(chain["flops"]):
        position[flop] = chain["chain"]

inserted = []
for name in added_cells:
    inst = block.findInst(odb_name(name))
    clock = new.cells[name][1].get("CLK")
    clock_chains = [c for c in chains["chains"] if c["clock"] == clock]
    if not clock_chains:
        fail(f"no scan chain holds the clock {clock} of {name}")
    candidates = []
    for chain in clock_chains:
        for index, flop in enumerate(chain["flops"][:-1]):
            candidates.append((chain, index, block.findInst(flop)))
    best = None
    for chain, index, flop in candidates:
        if flop is None:
            fail(f"chain flop {chain['flops'][index]} is not in the start database")
        x, y = centre(flop)
        px, py = centre(inst)
        distance = abs(x - px) + abs(y - py)
        if best is None or distance < best[0]:
            best = (distance, chain, index)
    distance, chain, index = best
    successor = block.findInst(chain["flops"][index + 1])
    scan_input = successor.findITerm("SI")
    net = scan_input.getNet()
    scan_input.disconnect()
    inst.findITerm("SI").connect(net)
    scan_input.connect(inst.findITerm("QN").getNet())
    chain["flops"].insert(index + 1, inst.getName())
    chain["length"] = len(chain["flops"])
    inserted.append((inst.getName(), chain["chain"], index + 1, distance / 1000.0))

report("  scan insertion (flop, chain, position, distance to the previous flop in um)")
for name, chain, index, distance in inserted:
    report(f"    {name} chain {chain} at {index}, {distance:.1f}")
report("  chain lengths        " + ", ".join(f"{c['chain']}: {c['length']}" for c in chains["chains"]))

with open(OUT_CHAINS, "w") as handle:
    json.dump(chains, handle, indent=1)

# ----------------------------------------------------------------------------
# Wires of changed nets
# ----------------------------------------------------------------------------

# Every net with a new, removed or moved pin is routed again
touched = set(rerouted)
for inst in created_insts + reconnected:
    for term in inst.getITerms():
        if term.getNet() is not None:
            touched.add(term.getNet().getName())
for name, pin in rewired:
    net = endpoint_term(name, pin).getNet()
    if net is not None:
        touched.add(net.getName())
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and not net.isSpecial() and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(OUT_REPORT.replace(".rpt", "_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(touched)) + "\n")

report(f"  nets to route        {len(touched)}")

odb.write_db(db, OUT_ODB)
with open(OUT_REPORT, "w") as handle:
    handle.write("\n".join(report_lines) + "\n")
