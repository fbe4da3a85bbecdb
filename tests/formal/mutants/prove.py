#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[2]
FLIP_FLOPS = ("$dff", "$dffe")


def run(command, log, cwd):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp")).returncode


def design_files(path):
    return json.loads(path.read_text())["files"]


def slice_sources(rtl):
    return [str(rtl / Path(name).name) for name in design_files(ROOT / "designs" / "cna_slice.json")]


def top_sources(rtl, with_slice):
    slice_files = design_files(ROOT / "designs" / "cna_slice.json")
    return [str(rtl / Path(name).name) for name in design_files(ROOT / "design.json")
            if with_slice or name == "rtl/cna_pkg.sv" or name not in slice_files]


def build_copy(name, rtl, out):
    script = out / f"{name}.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {HERE / 'boxes.v'}",
        f"read_slang --top cna_slice --single-unit --ignore-timing --ignore-assertions -I{rtl} "
        + " ".join(slice_sources(rtl)),
        "hierarchy -top cna_slice",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        f"rename cna_slice {name}",
        f"select {name}",
        f"write_rtlil -selected {name}.il",
        "",
    ]))
    return run(["yosys", "-q", "-s", script.name], out / f"{name}.log", out)


def build_miter(out, reset_cycles, reset_held, ntf_data_with_valid):
    script = out / "miter.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {HERE / 'boxes.v'}",
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        f"read_verilog -sv -formal {HERE / 'slice_miter.sv'}",
        f"hierarchy -top slice_miter -chparam RESET_CYCLES {reset_cycles} -chparam RESET_HELD {reset_held} "
        f"-chparam NTF_DATA_WITH_VALID {ntf_data_with_valid}",
        "proc",
        "flatten",
        "opt_clean",
        "select slice_miter",
        "write_rtlil -selected miter.il",
        "",
    ]))
    return run(["yosys", "-q", "-s", script.name], out / "miter.log", out)


class Cell:
    def __init__(self, lines):
        self.attributes = [line for line in lines if line.startswith("  attribute ")]
        header = next(line for line in lines if line.startswith("  cell "))
        _, self.type, self.name = header.split()
        self.parameters = [line for line in lines if line.startswith("    parameter ")]
        self.connections = {}
        for line in lines:
            connection = re.match(r"    connect (\S+) (.*)", line)
            if connection:
                self.connections[connection[1]] = connection[2]

    def parameter(self, key):
        return next(line.split()[-1] for line in self.parameters if line.split()[-2] == key)

    def text(self):
        connections = [f"    connect {key} {value}" for key, value in self.connections.items()]
        return self.attributes + [f"  cell {self.type} {self.name}"] + self.parameters + connections + ["  end"]


def read_module(path):
    text = path.read_text().splitlines()
    start = next(index for index, line in enumerate(text) if line.startswith("module "))
    stop = max(index for index, line in enumerate(text) if line == "end")
    items, attributes, index = [], [], start + 1
    while index < stop:
        line = text[index]
        if line.startswith("  attribute "):
            attributes.append(line)
        elif line.startswith("  cell "):
            end = text.index("  end", index)
            items.append(Cell(attributes + text[index:end + 1]))
            attributes, index = [], end
        else:
            items.append(attributes + [line])
            attributes = []
        index += 1
    return text[:start + 1], items, text[stop:]


def write_module(path, head, items, tail):
    lines = list(head)
    for item in items:
        lines += item.text() if isinstance(item, Cell) else item
    path.write_text("\n".join(lines + tail) + "\n")


def simple_cell(kind, name, parameters, connections):
    cell = Cell([f"  cell {kind} {name}"])
    cell.parameters = [f"    parameter {key} {value}" for key, value in parameters.items()]
    cell.connections = connections
    return cell


def binary(kind, name, a, b, width, result):
    return simple_cell(kind, name, {
        "\\A_SIGNED": "0", "\\A_WIDTH": str(width), "\\B_SIGNED": "0", "\\B_WIDTH": str(width),
        "\\Y_WIDTH": "1"}, {"\\A": a, "\\B": b, "\\Y": result})


def read_items(path):
    head, items, tail = read_module(path)
    return head, items, tail, [item for item in items if isinstance(item, Cell)]


def clock_gates_as_enables(items, cells, wires, added, report):
    # the ICG's latch makes its gated clock rise exactly at the core clock's edges where ENA or SE was high
    gates = [cell for cell in cells if cell.type == "\\ICGx1_ASAP7_75t_R"]
    for gate in gates:
        enable = f"{gate.name}.enable_or_scan"
        wires.append([f"  wire {enable}"])
        added.append(binary("$or", f"{gate.name}.open", gate.connections["\\ENA"], gate.connections["\\SE"], 1,
                            enable))
        gated = [cell for cell in cells if cell.connections.get("\\CLK") == gate.connections["\\GCLK"]]
        for cell in gated:
            if cell.type != "$dff":
                sys.exit(f"{cell.name}: {cell.type} on a gated clock")
            cell.type = "$dffe"
            cell.parameters.append("    parameter \\EN_POLARITY 1")
            cell.connections["\\CLK"] = gate.connections["\\CLK"]
            cell.connections["\\EN"] = enable
        if not gated:
            sys.exit(f"{gate.name}: no register on its clock")
        report["registers on clock gates"] = report.get("registers on clock gates", 0) + len(gated)
    return [item for item in items if item not in gates]


def pair_macros(items, cells, added, report):
    macros = {cell.name: cell for cell in cells if cell.type == "\\fakeregfile_128x64"}
    pins = {"ren": "ren_in", "wen": "wen_in", "raddr": "raddr_in", "waddr": "waddr_in", "wdata": "wdata_in",
            "wmask": "wmask_in", "rdata": "rdata_out"}
    pairs = 0
    for name, gold in macros.items():
        if not name.startswith("\\gold."):
            continue
        gate = macros.get(name.replace("\\gold.", "\\gate.", 1))
        if gate is None:
            sys.exit(f"{name}: no macro in the mutant")
        connections = {"\\clk": gold.connections["\\rclk"]}
        for copy, cell in (("gold", gold), ("gate", gate)):
            connections.update({f"\\{copy}_{pin}": cell.connections[f"\\{port}"] for pin, port in pins.items()})
        added.append(simple_cell("\\regfile_pair", name.replace("\\gold.", "\\pair.", 1), {}, connections))
        pairs += 1
    if pairs * 2 != len(macros):
        sys.exit(f"{len(macros)} macros in all, {pairs} paired")
    report["macro pairs"] = pairs
    return [item for item in items if not (isinstance(item, Cell) and item.name in macros)]


def pair_registers(cells, wires, added, report):
    # One power-up state: in the first cycle each register of both copies reads one free value, and after it
    # its own flip-flop, which starts at zero in both. Built into the netlist rather than assumed, so that
    # equal registers are equal from the first frame and the prover can merge them.
    registers = {cell.connections["\\Q"]: cell for cell in cells if cell.type in FLIP_FLOPS}
    wires.append(["  wire \\pair.power_up"])
    added.append(simple_cell("$initstate", "\\pair.initstate", {}, {"\\Y": "\\pair.power_up"}))
    pairs, unpaired = [], []
    for q, cell in registers.items():
        if "\\gold." not in q:
            continue
        twin = registers.get(q.replace("\\gold.", "\\gate."))
        if twin is None:
            unpaired.append(q)
            continue
        index = len(pairs)
        pairs.append((q, twin.connections["\\Q"], cell.parameter("\\WIDTH")))
        width = cell.parameter("\\WIDTH")
        start = f"\\pair.start_{index}"
        wires.append([f"  wire width {width} {start}"])
        added.append(simple_cell("$anyseq", f"\\pair.any_{index}", {"\\WIDTH": width}, {"\\Y": start}))
        for copy, register in (("gold", cell), ("gate", twin)):
            held = f"\\pair.{copy}_{index}"
            wires.append([f"  attribute \\init {width}'{'0' * int(width)}", f"  wire width {width} {held}"])
            added.append(simple_cell("$mux", f"\\pair.{copy}_start_{index}", {"\\WIDTH": width}, {
                "\\A": held, "\\B": start, "\\S": "\\pair.power_up", "\\Y": register.connections["\\Q"]}))
            register.connections["\\Q"] = held
    report["registers paired"] = len(pairs)
    report["registers unpaired"] = len(unpaired)
    return pairs, unpaired


def logic(kind, name, inputs, wires, added):
    wire = f"\\check.{name}"
    wires.append([f"  wire {wire}"])
    if kind == "$not":
        added.append(simple_cell(kind, f"{wire}_cell", {"\\A_SIGNED": "0", "\\A_WIDTH": "1", "\\Y_WIDTH": "1"},
                                 {"\\A": inputs[0], "\\Y": wire}))
    else:
        added.append(binary(kind, f"{wire}_cell", inputs[0], inputs[1], 1, wire))
    return wire


def implies(name, condition, result, wires, added):
    return logic("$or", name, [logic("$not", f"{name}_off", [condition], wires, added), result], wires, added)


def equal(name, gold, gate, width, wires, added):
    wire = f"\\check.{name}"
    wires.append([f"  wire {wire}"])
    added.append(binary("$eq", f"{wire}_cell", gold, gate, width, wire))
    return wire


def register(name, data, wires, added):
    wire = f"\\check.{name}"
    wires.append(["  attribute \\init 1'0", f"  wire {wire}"])
    added.append(simple_cell("$dff", f"{wire}_cell", {"\\CLK_POLARITY": "1", "\\WIDTH": "1"},
                             {"\\CLK": "\\clk", "\\D": data, "\\Q": wire}))
    return wire


def drop_checks(items):
    return [item for item in items if not (isinstance(item, Cell) and item.type in ("$check", "$assert"))]


def cycle_is(value, wires, added):
    wire = f"\\check.cycle_{value}"
    wires.append([f"  wire {wire}"])
    added.append(binary("$eq", f"{wire}_cell", "\\cycle", f"4'{value:04b}", 4, wire))
    return wire


def edit(source, target, slice_copies=True):
    head, items, tail, cells = read_items(source)
    wires, added, report = [], [], {}
    if slice_copies:
        items = clock_gates_as_enables(items, cells, wires, added, report)
        items = pair_macros(items, cells, added, report)
    pairs, unpaired = pair_registers(cells, wires, added, report)
    write_module(target, head, wires + items + added, tail)
    return report, pairs, unpaired


MACROS = [f"u_word_c{column}_b{bank}" for bank in (0, 1) for column in range(4)] + ["u_coal_b0", "u_coal_b1"]

# Each register of the slice whose value can come from a read the model leaves unknown, with the stage that
# must be valid for it to be equal in the two copies. Every other register is equal in every cycle.
STAGE_OF = [
    (r"u_column\.prep_word$", "prep"),
    (r"u_lane\.shift$", "prep"),
    (r"u_lane\.(mark|trim)_upd$", "upd"),
    (r"u_forward\.h1_word$", "h1"),
    (r"u_forward\.h2_word$", "h2"),
    (r"u_coalescer\.prep_(flag|bitmap|pending|count|notify|elapsed_forward)$", "prep"),
    (r"u_coalescer\.upd_(flag|elapsed|pending|bitmap|count|notify)$", "upd"),
    (r"u_coalescer\.h1_notify$", "h1"),
    (r"u_coalescer\.h2_notify$", "h2"),
    (r"u_picker\.", "pick"),
    (r"u_output\.pick_(bitmap|count)$", "pick"),
    (r"\.read_data$", "read"),
]


def control_facts(wires, added):
    # facts of the unchanged slice in every cycle after the first reset edge: a stage that an operation
    # forwards from holds a valid operation, and a macro word that is used came from a read
    control = "\\gold.u_control."
    valid = {stage: control + f"{stage}_valid" for stage in ("rd", "prep", "upd", "h1")}
    valid["h2"] = register("h2_valid", valid["h1"], wires, added)
    facts = []
    for select, stage in (("upd", "upd"), ("h1", "h1"), ("h2", "h2")):
        used = logic("$and", f"uses_{select}", [valid["rd"], control + f"rd_select_{select}"], wires, added)
        facts.append(implies(f"fact_{select}", used, valid[stage], wires, added))
    for macro in MACROS:
        read = f"\\pair.{macro}.u_macro.gold_read_qq"
        bank = macro[-1]
        used = logic("$and", f"uses_{macro}", [valid["rd"], control + f"rd_select_bank{bank}"], wires, added)
        facts.append(implies(f"fact_{macro}", used, read, wires, added))
        facts.append(implies(f"fact_{macro}_bist", "\\gold.u_bist.bist_compare", read, wires, added))
    loops = [f"\\gold.g_column[{column}].u_column.g_lane[{lane}].g_used.u_lane.select_loop"
             for column in range(4) for lane in range(4)] + ["\\gold.u_coalescer.prep_select_loop"]
    for index, loop in enumerate(loops):
        used = logic("$and", f"loops_{index}", [valid["prep"], loop], wires, added)
        facts.append(implies(f"fact_loop_{index}", used, valid["upd"], wires, added))
    valid["pick"] = "\\gold.u_output.pick_valid"
    return facts, valid


def add_checks(kind, source, target, pairs):
    head, items, tail, cells = read_items(source)
    wires, added = [], []
    after_reset = logic("$not", "after_reset", [cycle_is(0, wires, added)], wires, added)
    facts, valid = control_facts(wires, added)

    if kind == "invariants":
        items = drop_checks(items)
        for index, fact in enumerate(facts):
            added.append(simple_cell("$assert", f"\\check.fact_{index}_assert", {}, {"\\A": fact, "\\EN": after_reset}))
    else:
        for index, fact in enumerate(facts):
            added.append(simple_cell("$assume", f"\\check.fact_{index}_assume", {}, {"\\A": fact, "\\EN": after_reset}))
        checks = [(gold, gate, width, next((stage for pattern, stage in STAGE_OF if re.search(pattern, gold)), None))
                  for gold, gate, width in pairs]
        for macro in MACROS:
            held = f"\\pair.{macro}.u_macro."
            checks.append((held + "gold_held", held + "gate_held", "64", held + "gold_read_q"))
        for index, (gold, gate, width, stage) in enumerate(checks):
            same = equal(f"same_{index}", gold, gate, width, wires, added)
            if stage == "read":
                stage = gold.replace("\\gold.", "\\pair.", 1).replace(".read_data", ".u_macro.gold_read_qq")
            elif stage in valid:
                stage = valid[stage]
            held = implies(f"held_{index}", stage, same, wires, added) if stage else same
            added.append(simple_cell("$assert", f"\\check.same_{index}_assert", {}, {"\\A": held, "\\EN": "1'1"}))

    write_module(target, head, wires + items + added, tail)


# With --reset-flush the mutant sends one flush down the pipeline after every reset edge. since_reset counts
# the cycles after the last reset edge, so it gives the flush's stage in every cycle.
FLUSH_STAGE = {"in": 0, "address": 1, "rd": 2, "prep": 3, "upd": 4, "h1": 5, "pick": 5, "h2": 6}
VALID_OF = {"in": "u_input.in_valid", "address": "u_control.address_valid", "rd": "u_control.rd_valid",
            "prep": "u_control.prep_valid", "upd": "u_control.upd_valid", "h1": "u_control.h1_valid",
            "pick": "u_output.pick_valid"}

# An operation that forwards from the flush selects it in the mutant where the unchanged copy selects nothing,
# and both get the zero word of a clear entry. Its select registers may then differ in these cycles after the
# reset edge, and only while the unchanged copy holds what an empty select gives. Each clause lists registers
# of the unchanged copy, one of which must be nonzero, or zero with "!".
FORWARD_FROM_FLUSH = [
    (r"(u_control)\.rd_(select_loop|forwarded|forward_shift)$", (3, 4, 5, 6), [r"!\1.rd_forwarded"]),
    (r"(u_control)\.rd_select_(upd|h1|h2)$", (4, 5, 6),
     [r"!\1.rd_select_upd", r"!\1.rd_select_h1", r"!\1.rd_select_h2",
      r"!\1.rd_select_loop | !u_coalescer.prep_flag", r"!\1.rd_select_loop | !u_coalescer.prep_select_loop"]),
    (r"u_lane\.select_loop$|u_coalescer\.prep_select_loop$", (4,), []),
    (r"(u_column)\.(g_lane\[\d\]\.g_used\.u_lane)\.shift$", (4, 5, 6, 7),
     [r"!\1.prep_word", r"!\1.\2.shift", r"!\1.\2.select_loop"]),
    (r"(u_coalescer)\.prep_(notify|elapsed_forward)$", (5, 6, 7),
     [r"!\1.prep_flag", r"!\1.prep_select_loop | \1.upd_elapsed | \1.upd_raised"]),
]

# A reset edge that catches such an operation leaves the difference in a bubble, so these are compared only
# while their stage holds a valid operation.
FLUSH_STAGE_OF = [
    (r"u_control\.rd_(select_\w+|forwarded|forward_shift)$", "rd"),
    (r"u_lane\.select_loop$|u_coalescer\.prep_select_loop$", "prep"),
]

# Registers of the unchanged copy that are zero in these cycles after the reset edge. The flush carries a
# zero header and selects nothing, the flags stay clear until an operation that entered after the reset edge
# reaches upd, and a select stays clear until such an operation reaches the stage that it names.
FLUSH_ZERO = [
    ((0,), r"u_input\.in_header$"),
    ((1,), r"u_control\.address_header$"),
    ((2,), r"u_control\.rd_header$"),
    ((3,), r"u_control\.prep_header$|u_column\.prep_hit_(mark|trim)$|u_coalescer\.prep_event(_hit)?$"),
    ((4,), r"u_control\.upd_header$|u_lane\.(mark|trim)_upd$|u_coalescer\.upd_(flag|raised|pending|bitmap|count)$"),
    ((5,), r"u_forward\.h1_word$|u_output\.pick_(header|raised)$"),
    ((6,), r"u_forward\.h2_word$"),
    ((0, 1, 2, 3, 4, 5), r"u_flags\.flags$"),
    ((1, 2, 3), r"u_control\.rd_(select_loop|forwarded)$"),
    ((1, 2, 3, 4), r"u_control\.rd_select_upd$"),
    ((1, 2, 3, 4, 5), r"u_control\.rd_select_h1$"),
    ((1, 2, 3, 4, 5, 6), r"u_control\.rd_select_(h2|bank0|bank1)$"),
    ((2, 3, 4), r"u_lane\.(select_loop|shift)$|u_coalescer\.prep_select_loop$"),
    ((2, 3, 4, 5), r"u_column\.prep_word$|u_coalescer\.prep_(flag|bitmap|count|pending|notify|elapsed_forward)$"),
]


def since_counter(wires, added):
    since = "\\check.since_reset"
    wires.append(["  attribute \\init 4'1111", f"  wire width 4 {since}"])
    for name in ("since_count", "since_held", "since_next"):
        wires.append([f"  wire width 4 \\check.{name}"])
    added.append(simple_cell("$add", "\\check.since_count_cell", {
        "\\A_SIGNED": "0", "\\A_WIDTH": "4", "\\B_SIGNED": "0", "\\B_WIDTH": "4", "\\Y_WIDTH": "4"},
        {"\\A": since, "\\B": "4'0001", "\\Y": "\\check.since_count"}))
    full = equal("since_full", since, "4'1111", 4, wires, added)
    added.append(simple_cell("$mux", "\\check.since_held_cell", {"\\WIDTH": "4"}, {
        "\\A": "\\check.since_count", "\\B": since, "\\S": full, "\\Y": "\\check.since_held"}))
    added.append(simple_cell("$mux", "\\check.since_next_cell", {"\\WIDTH": "4"}, {
        "\\A": "\\check.since_held", "\\B": "4'0000", "\\S": "\\slice_reset", "\\Y": "\\check.since_next"}))
    added.append(simple_cell("$dff", "\\check.since_reset_cell", {"\\CLK_POLARITY": "1", "\\WIDTH": "4"},
                             {"\\CLK": "\\clk", "\\D": "\\check.since_next", "\\Q": since}))

    # one wire for each set of cycles
    known = {}

    def since_in(cycles):
        name = "since_" + "_".join(str(cycle) for cycle in cycles)
        if name not in known:
            known[name] = equal(f"{name}_is_{cycles[0]}", since, f"4'{cycles[0]:04b}", 4, wires, added)
            for cycle in cycles[1:]:
                hit = equal(f"{name}_is_{cycle}", since, f"4'{cycle:04b}", 4, wires, added)
                known[name] = logic("$or", f"{name}_to_{cycle}", [known[name], hit], wires, added)
        return known[name]

    return since_in


def clause_wire(name, clause, pattern, gold, pairs, wires, added):
    # one of the registers nonzero, or zero where marked "!", each named relative to the register it excuses
    result = None
    for number, literal in enumerate(clause.split("|")):
        literal = literal.strip()
        register = re.sub(pattern, literal.lstrip("!"), gold)
        width = next(size for other, _, size in pairs if other == register)
        test = equal(f"{name}_{number}", register, f"{width}'{'0' * int(width)}", width, wires, added)
        if not literal.startswith("!"):
            test = logic("$not", f"{name}_{number}_set", [test], wires, added)
        result = test if result is None else logic("$or", f"{name}_to_{number}", [result, test], wires, added)
    return result


def flush_checks(source, target, pairs):
    head, items, tail, cells = read_items(source)
    wires, added = [], []
    after_reset = logic("$not", "after_reset", [cycle_is(0, wires, added)], wires, added)
    facts, _ = control_facts(wires, added)
    for index, fact in enumerate(facts):
        added.append(simple_cell("$assume", f"\\check.fact_{index}_assume", {}, {"\\A": fact, "\\EN": after_reset}))
    since_in = since_counter(wires, added)
    checks = []

    # valid flags: the flush is the only operation that the unchanged copy lacks
    valid = {stage: f"\\gate.{name}" for stage, name in VALID_OF.items()}
    valid["h2"] = register("gate_h2_valid", valid["h1"], wires, added)
    for stage, name in VALID_OF.items():
        position = FLUSH_STAGE[stage]
        gold, gate = f"\\gold.{name}", f"\\gate.{name}"
        expected = logic("$or", f"{stage}_expected", [gold, since_in((position,))], wires, added)
        checks.append((f"valid.{name}", equal(f"{stage}_valid_same", gate, expected, 1, wires, added)))
        idle = logic("$not", f"{stage}_idle", [gold], wires, added)
        checks.append((f"empty.{name}", implies(f"{stage}_empty", since_in(tuple(range(position + 1))), idle,
                                                  wires, added)))

    # every other register, equal while its stage holds a valid operation in the mutant; the copies share reads,
    # so the read stage needs no condition
    for index, (gold, gate, width) in enumerate(pairs):
        name = re.sub(r"[\s$\\]", "", gold.split("gold.", 1)[-1])
        if name in VALID_OF.values():
            continue
        same = equal(f"same_{index}", gold, gate, width, wires, added)
        stage = next((stage for pattern, stage in FLUSH_STAGE_OF + STAGE_OF if re.search(pattern, gold)), None)
        if stage in valid:
            same = implies(f"held_{index}", valid[stage], same, wires, added)
        for pattern, cycles, clauses in FORWARD_FROM_FLUSH:
            if re.search(pattern, gold):
                forward = since_in(cycles)
                for number, clause in enumerate(clauses):
                    forward = logic("$and", f"forward_{index}_{number}",
                                    [forward, clause_wire(f"clause_{index}_{number}", clause, pattern, gold, pairs,
                                                          wires, added)], wires, added)
                quiet = logic("$not", f"quiet_{index}", [forward], wires, added)
                same = implies(f"quiet_{index}_same", quiet, same, wires, added)
        checks.append((f"same.{name}", same))
        for entry, (cycles, pattern) in enumerate(FLUSH_ZERO):
            if re.search(pattern, gold):
                zero = equal(f"zero_{index}_{entry}", gold, f"{width}'{'0' * int(width)}", width, wires, added)
                label = "zero_after_" + "_".join(str(cycle) for cycle in cycles)
                checks.append((f"{label}.{name}", implies(f"flush_zero_{index}_{entry}", since_in(cycles), zero,
                                                          wires, added)))

    for label, check in checks:
        added.append(simple_cell("$assert", f"\\check.{label}", {}, {"\\A": check, "\\EN": "1'1"}))
    write_module(target, head, wires + items + added, tail)


def flatten(out, shared):
    script = out / "flat.ys"
    script.write_text("\n".join([
        "read_rtlil paired.il",
        f"read_verilog -sv -formal {HERE / 'regfile_pair.sv'}",
        f"chparam -set SHARED {int(shared)} regfile_pair",
        "hierarchy -top slice_miter",
        "proc",
        "flatten",
        "write_rtlil flat.il",
        "",
    ]))
    return run(["yosys", "-q", "-s", script.name], out / "flat.log", out)


def build_merge(out, rtl):
    sources = [str(rtl / name) for name in ("cna_pkg.sv", "cna_skid.sv", "cna_rr_arbiter.sv", "cna_ntf_merge.sv")]
    script = out / "merge.ys"
    script.write_text("\n".join([
        "read_slang --top cna_ntf_merge --single-unit --ignore-timing --ignore-assertions " + " ".join(sources),
        f"read_verilog -sv -formal {HERE / 'merge_miter.sv'}",
        "hierarchy -top merge_miter",
        "proc",
        "flatten",
        "opt_clean",
        "write_rtlil miter.il",
        "",
    ]))
    return run(["yosys", "-q", "-s", script.name], out / "merge.log", out)


def build_reset(out, rtl):
    # the slice positions hold the checker from reset_pins.sv, so the slice's own sources are left out
    script = out / "reset.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -formal {HERE / 'reset_pins.sv'}",
        f"read_verilog -sv {HERE.parent / 'cells.v'} {HERE / 'clock_buffer.v'}",
        "read_slang --top cna_top --single-unit --ignore-timing --ignore-assertions "
        + " ".join(top_sources(rtl, with_slice=False)),
        "hierarchy -top reset_pins",
        "proc",
        "flatten",
        "setundef -undriven -anyseq",
        "opt_clean",
        "write_rtlil checked.il",
        "",
    ]))
    return run(["yosys", "-q", "-s", script.name], out / "reset.log", out)


def check_paths(out, rtl):
    # Three facts that let the slice and merge proofs be chained cycle by cycle: ntf_data of a slice drives
    # nothing but the merge, no output of the merge returns to its inputs within a cycle, and every output of
    # the slice comes from a register (the macros' read data included, which the macro registers at rclk).
    script = out / "paths.ys"
    script.write_text("\n".join([
        f"read_verilog -sv -lib {HERE / 'boxes.v'}",
        f"read_verilog -sv {HERE.parent / 'cells.v'} {HERE / 'clock_buffer.v'}",
        "read_slang --top cna_top --single-unit --ignore-timing --ignore-assertions --blackboxed-module cna_slice "
        "--blackboxed-module cna_ntf_merge " + " ".join(top_sources(rtl, with_slice=True)),
        "hierarchy -top cna_top",
        "proc",
        "flatten",
        "opt_clean",
        "",
        "select -assert-count 8 t:cna_slice",
        "select -assert-count 1 t:cna_ntf_merge",
        "",
        "# slice ntf_data loads",
        "select -set ntf_data t:cna_slice %co1:+[ntf_data] t:cna_slice %d",
        "select -assert-any @ntf_data",
        "select -assert-none @ntf_data %co1 @ntf_data %d t:cna_ntf_merge %d",
        "",
        "# merge outputs back to its inputs",
        "select -set merge_out t:cna_ntf_merge %co1 t:cna_ntf_merge %d",
        "select -set merge_in t:cna_ntf_merge %ci1 t:cna_ntf_merge %d",
        "select -assert-any @merge_out",
        "select -assert-any @merge_in",
        "select -assert-none @merge_out %coe* @merge_in %i",
        "",
        "# slice inputs to its outputs",
        "design -reset",
        f"read_verilog -sv -lib {HERE / 'boxes.v'}",
        "read_slang --top cna_slice --single-unit --ignore-timing --ignore-assertions " + " ".join(slice_sources(rtl)),
        "hierarchy -top cna_slice",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "select -assert-any o:*",
        "select -assert-none i:* %coe* o:* %i",
        "",
    ]))
    status = run(["yosys", "-s", script.name], out / "paths.log", out)
    if status == 0:
        return "PASS"
    return "FAIL" if "Assertion failed: selection is not empty" in (out / "paths.log").read_text() else "ERROR"


SCORR_PDR = "abc &get; &scl; &lcorr; &scorr -F 4 -C 2000; &put; pdr"


def prove(out, kind, timeout, depth, bounded):
    if kind in ("merge", "reset"):
        mode = ["mode prove"] + (["multiclock on"] if kind == "reset" else [])
        engine = SCORR_PDR if kind == "merge" else "abc pdr"
        source = "paired.il" if kind == "merge" else "checked.il"
        top = "merge_miter" if kind == "merge" else "reset_pins"
        script = [f"read_rtlil {source}", f"hierarchy -top {top}"]
        files = [out / source]
    elif kind == "mutant":
        mode = ["mode bmc", f"depth {bounded}"] if bounded else ["mode prove"]
        engine = "abc bmc3" if bounded else SCORR_PDR
        script = ["read_rtlil paired.il", "read_verilog -sv -formal regfile_pair.sv",
                  "chparam -set SHARED 1 regfile_pair", "hierarchy -top slice_miter", "proc", "flatten"]
        files = [out / "paired.il", HERE / "regfile_pair.sv"]
    else:
        mode = ["mode prove"] + ([f"depth {depth}"] if kind in ("identity", "flush") else [])
        engine = "abc pdr" if kind == "invariants" else "smtbmc z3"
        script = ["read_rtlil checked.il", "hierarchy -top slice_miter"]
        files = [out / "checked.il"]
    sby = out / "proof.sby"
    sby.write_text("\n".join(["[options]"] + mode + ["aigsmt z3", f"timeout {timeout}", "", "[engines]", engine, "",
                               "[script]"] + script + ["opt_clean", "", "[files]"] + [str(f) for f in files] + [""]))
    run(["sby", "-f", sby.name], out / "sby.log", out)
    status = out / "proof" / "status"
    return status.read_text().split()[0] if status.exists() else "ERROR"


CLAIMS = {
    "mutant": "equal at the slice's ports",
    "flush": "equal at the slice's ports",
    "identity": "no output depends on a value that the regfile model leaves unknown",
    "invariants": "the control facts that the identity proof assumes hold after reset",
    "merge": "no output of the notification merge depends on a slice's ntf_data while its ntf_valid is low",
    "reset": "from the third edge after a power-up reset, every reset pulse at a slice lasts two cycles or more",
    "paths": "slice ntf_data drives only the merge, no merge output returns to its inputs in the same cycle, and every "
             "slice output comes from a register",
}
TOP_KINDS = ("merge", "reset", "paths")


def main():
    parser = argparse.ArgumentParser(description="proves a patched slice equal to the RTL at the slice's ports, "
                                     "and the facts of the top that carry such a proof to the top's ports")
    parser.add_argument("case", help="a patch against rtl/, 'identity', 'invariants', 'merge', 'reset' or 'paths'")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--reset-held", action="store_true",
                        help="no reset pulse shorter than two cycles, as the top gives")
    parser.add_argument("--ntf-data-with-valid", action="store_true",
                        help="compare ntf_data only while ntf_valid is high")
    parser.add_argument("--reset-flush", action="store_true",
                        help="for a mutant whose reset sends a flush down the pipeline, prove by induction")
    parser.add_argument("--depth", type=int, default=2, help="induction length of the identity and flush proofs")
    parser.add_argument("--bounded", type=int, default=0,
                        help="for a mutant, only search this many cycles for a difference")
    parser.add_argument("--both", help="for any case but a mutant, a patch applied to the RTL that it reads")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    own = ("identity", "invariants") + TOP_KINDS
    kind = args.case if args.case in own else "flush" if args.reset_flush else "mutant"
    name = kind + (f"_{Path(args.both).stem}" if args.both else "") if kind in own else Path(args.case).stem
    if args.ntf_data_with_valid:
        name += "_ntf_with_valid"
    out = args.out.resolve() / name
    shutil.rmtree(out, ignore_errors=True)
    (out / "gate").mkdir(parents=True)
    started = time.monotonic()

    shutil.copytree(ROOT / "rtl", out / "gate" / "rtl")
    patch_file = args.both if kind in own else args.case
    if patch_file:
        with open(patch_file) as patch:
            if subprocess.run(["patch", "-s", "-p1", "-d", str(out / "gate")], stdin=patch).returncode:
                print(f"ERROR {name}: the patch does not apply")
                return 2

    rtl = out / "gate" / "rtl"
    report = {}
    if kind == "merge":
        if build_merge(out, rtl):
            print(f"ERROR {name}: building the miter failed, see {out}/merge.log")
            return 2
        report, _, unpaired = edit(out / "miter.il", out / "paired.il", slice_copies=False)
        (out / "unpaired.txt").write_text("".join(f"{q}\n" for q in unpaired))
    elif kind == "reset":
        if build_reset(out, rtl):
            print(f"ERROR {name}: reading the top failed, see {out}/reset.log")
            return 2
    elif kind != "paths":
        gold_rtl = ROOT / "rtl" if kind in ("mutant", "flush") else rtl
        for copy, source in (("gold", gold_rtl), ("gate", rtl)):
            if build_copy(copy, source, out):
                print(f"ERROR {name}: reading the {copy} copy failed, see {out / copy}.log")
                return 2
        if build_miter(out, args.reset_cycles, int(args.reset_held), int(args.ntf_data_with_valid)):
            print(f"ERROR {name}: building the miter failed, see {out}/miter.log")
            return 2
        report, pairs, unpaired = edit(out / "miter.il", out / "paired.il")
        (out / "unpaired.txt").write_text("".join(f"{q}\n" for q in unpaired))
        if kind != "mutant":
            if flatten(out, shared=kind == "flush"):
                print(f"ERROR {name}: flattening the miter failed, see {out}/flat.log")
                return 2
            if kind == "flush":
                flush_checks(out / "flat.il", out / "checked.il", pairs)
            else:
                add_checks(kind, out / "flat.il", out / "checked.il", pairs)

    status = check_paths(out, rtl) if kind == "paths" else prove(out, kind, args.timeout, args.depth, args.bounded)
    seconds = time.monotonic() - started
    setting = ", ".join(f"{key} {value}" for key, value in report.items())
    setting = f" ({setting})" if setting else ""
    log = out / ("paths.log" if kind == "paths" else "sby.log")
    if status == "PASS" and args.bounded:
        print(f"BOUNDED {name}: no difference in {args.bounded} cycles, {seconds:.0f} s{setting}")
        return 2
    if status == "PASS":
        claim = CLAIMS[kind] + (", ntf_data while ntf_valid is high" if args.ntf_data_with_valid else "")
        print(f"PASS {name}: {claim}, {seconds:.0f} s{setting}")
        return 0
    if status == "FAIL" and kind == "paths":
        print(f"FAIL {name}: a selection that must be empty is not, {seconds:.0f} s, see {log}")
        return 1
    if status == "FAIL":
        trace = next((out / "proof").glob("engine_*/trace.vcd"), None)
        print(f"FAIL {name}: a trace breaks it, {seconds:.0f} s, {trace}")
        return 1
    print(f"UNDECIDED {name}: {status} after {seconds:.0f} s, see {log}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
