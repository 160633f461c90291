"""Zero-delay Verilator models of the kit's standard cells, written from their Liberty."""

import gzip
import re

# Attribute and group openings in Liberty text
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')
GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')


class LibertyError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index just past the brace that closes the group opened before start."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise LibertyError("unbalanced braces")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def groups(text, kind):
    """(name, body) of every group of one kind at the top of text."""
    found = []
    position = 0
    pattern = re.compile(rf"\b{kind}\s*\(([^)]*)\)\s*\{{")
    while True:
        match = pattern.search(text, position)
        if match is None:
            return found
        end = block_end(text, match.end())
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
        position = end


def own_attributes(body):
    """Attributes of a group, leaving out those of its inner groups."""
    plain = []
    position = 0
    while True:
        match = GROUP.search(body, position)
        if match is None:
            plain.append(body[position:])
            break
        plain.append(body[position:match.start()])
        position = block_end(body, match.end())
    text = re.sub(r"\\\n", " ", "".join(plain))
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall(text)}


def read_cells(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():block_end(text, match.end()) - 1]
            pins = []
            for pin_name, pin_body in groups(body, "pin"):
                attributes = own_attributes(pin_body)
                pins.append((pin_name, attributes))
            cell = {"attributes": own_attributes(body), "pins": pins, "ff": groups(body, "ff"),
                    "latch": groups(body, "latch"), "statetable": groups(body, "statetable")}
            cells[name] = cell
    return cells


def expression(function):
    """Liberty Boolean function as a SystemVerilog expression."""
    text = function.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Juxtaposed operands mean AND
    text = re.sub(r"([\w)])\s+(?=[~(\w])", r"\1 & ", text)
    return text


def model(name, cell):
    pins = cell["pins"]
    ports = [(pin, attributes["direction"]) for pin, attributes in pins
             if attributes.get("direction") in ("input", "output")]
    if not ports:
        raise LibertyError(f"{name}: no pins")
    lines = ["/* verilator tracing_on */", f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    for pin, direction in ports:
        lines.append(f"  {direction} wire {pin};")

    # Pins are traced for power, the model's own state is not
    lines.append("  /* verilator tracing_off */")

    # Flip-flops and latches
    for states, body in cell["ff"]:
        state, inverse = [part.strip() for part in states.split(",")]
        attributes = own_attributes(body)
        if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
            raise LibertyError(f"{name}: ff with {', '.join(sorted(attributes))} is not modelled")
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  logic {state};")
        lines.append(f"  always_ff @({edge} {clock.lstrip('!')}) {state} <= {expression(attributes['next_state'])};")
        lines.append(f"  wire {inverse} = ~{state};")
    if cell["latch"]:
        raise LibertyError(f"{name}: latch cells are not modelled")

    # Integrated clock gate: the enable is held in a latch that is open while the clock is low
    kind = cell["attributes"].get("clock_gating_integrated_cell")
    if cell["statetable"]:
        if kind != "latch_posedge_precontrol":
            raise LibertyError(f"{name}: state table of a {kind or 'plain'} cell is not modelled")
        roles = {}
        for pin, attributes in pins:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if attributes.get(role) == "true":
                    roles[role] = pin
        if len(roles) != 4:
            raise LibertyError(f"{name}: clock gate pins not found")
        clock = roles["clock_gate_clock_pin"]
        lines.append("  logic IQ;")
        lines.append(f"  always_latch if (!{clock}) IQ = {roles['clock_gate_enable_pin']} | "
                     f"{roles['clock_gate_test_pin']};")
        lines.append(f"  assign {roles['clock_gate_out_pin']} = {clock} & IQ;")

    # Outputs
    for pin, attributes in pins:
        if attributes.get("direction") != "output" or "state_function" in attributes:
            continue
        if "function" not in attributes:
            raise LibertyError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(attributes['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(liberty_paths, masters, path):
    """A model for every master, or a list of those with none."""
    cells = read_cells(liberty_paths, set(masters))
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise LibertyError(f"no Liberty cell for {', '.join(missing[:6])}")
    text = ["// Generated by scripts/power/cell_models.py from the kit's Liberty",
            "`timescale 1ns/1ps", ""]
    for name in sorted(masters):
        text.append(model(name, cells[name]))
        text.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return len(masters)
