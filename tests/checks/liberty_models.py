# ============================================================================
# liberty_models.py : simulation models of kit cells from Liberty functions
# ============================================================================

import glob
import gzip
import os
import re

KINDS = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class LibertyError(Exception):
    pass


def liberty_files(platform, corner="SS"):
    files = []
    for kind in KINDS:
        for threshold in FLAVOURS.values():
            found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{kind}_{threshold}_{corner}_nldm_*.lib*")
            if not found:
                raise LibertyError(f"no {kind} {threshold} {corner} Liberty under {platform}")
            files.append(sorted(found)[0])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError("unbalanced braces")


def subgroups(body, kind):
    """(name, body) of each group of one kind directly inside body."""
    found = []
    position = body.index("{") + 1
    pattern = re.compile(r"\b(\w+)\s*\(([^)]*)\)\s*\{|[{}]")
    depth = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        if match.group(1):
            end = group_end(body, match.end() - 1)
            if depth == 0 and match.group(1) == kind:
                found.append((match.group(2).strip().strip('"'), body[match.start():end]))
            position = end
        elif match.group() == "{":
            depth += 1
            position = match.end()
        else:
            depth -= 1
            position = match.end()
            if depth < 0:
                return found


def attribute(body, name):
    """A simple attribute of the group itself, not of its subgroups."""
    depth = 0
    own = []
    for piece in re.split(r"([{}])", body[body.index("{") + 1:]):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            own.append(piece)
    match = re.search(rf"(?<![\w]){name}\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", "".join(own))
    return match.group(1).strip('"') if match else None


def read_cells(files, wanted):
    """Cell bodies by name for the wanted cells."""
    cells = {}
    for path in files:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = text[match.start():group_end(text, match.end() - 1)]
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise LibertyError(f"no Liberty for {', '.join(missing)}")
    return cells


# ----------------------------------------------------------------------------
# Functions
# ----------------------------------------------------------------------------
def expression(text, names):
    """A Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r"\s+|\w+|[!*+^&|()]|.", text)
    words = []
    for token in tokens:
        if token.isspace():
            continue
        if token in ("0", "1"):
            words.append(f"1'b{token}")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise LibertyError(f"function {text!r} names {token}, no pin or state")
            words.append(token)
        elif token in "!*+^&|()":
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise LibertyError(f"unparsed function {text!r}")
    for before, after in zip(words, words[1:]):
        if re.fullmatch(r"\w+|1'b\d|\)", before) and re.fullmatch(r"\w+|1'b\d|~|\(", after):
            raise LibertyError(f"function {text!r} joins terms without an operator")
    return re.sub(r"(~|\() | (\))", r"\1\2", " ".join(words))


def model(name, body):
    """Verilog module of one cell."""
    pins = {}
    for pin, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output", "internal"):
            raise LibertyError(f"{name}/{pin} has direction {direction}")
        pins[pin] = (direction, pin_body)
    ports = [pin for pin, (direction, _) in pins.items() if direction != "internal"]
    inputs = [pin for pin in ports if pins[pin][0] == "input"]
    outputs = [pin for pin in ports if pins[pin][0] == "output"]
    lines = [f"module {name} ("]
    lines += [f"  input  logic {pin}," for pin in inputs]
    lines += [f"  output logic {pin}," for pin in outputs]
    lines[-1] = lines[-1].rstrip(",")
    lines.append(");")

    flops = subgroups(body, "ff")
    for kind in ("latch", "statetable", "ff_bank", "latch_bank"):
        if subgroups(body, kind) and not attribute(body, "clock_gating_integrated_cell"):
            raise LibertyError(f"{name} holds a {kind} group")

    gate = attribute(body, "clock_gating_integrated_cell")
    if gate:
        if gate != "latch_posedge_precontrol":
            raise LibertyError(f"{name} is a {gate} clock gate")
        role = {}
        for pin, (direction, pin_body) in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(pin_body, key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise LibertyError(f"{name} lacks a clock gate pin role")
        clock, enable, test, out = (role[key] for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                          "clock_gate_test_pin", "clock_gate_out_pin"))
        lines += ["  logic enable_latched;",
                  f"  always_latch if (!{clock}) enable_latched = {enable} | {test};",
                  f"  assign {out} = {clock} & enable_latched;",
                  "endmodule", ""]
        return "\n".join(lines)

    names = set(ports)
    if len(flops) > 1:
        raise LibertyError(f"{name} holds {len(flops)} ff groups")
    if flops:
        states, flop_body = flops[0]
        state, inverse = [part.strip() for part in states.split(",")]
        clock = attribute(flop_body, "clocked_on")
        next_state = attribute(flop_body, "next_state")
        if not clock or not next_state:
            raise LibertyError(f"{name} lacks clocked_on or next_state")
        names |= {state, inverse}
        edge = "posedge"
        if re.fullmatch(r"!\s*\w+", clock):
            edge, clock = "negedge", clock.lstrip("!").strip()
        if clock not in inputs:
            raise LibertyError(f"{name} is clocked on {clock}")
        lines += [f"  logic {state};",
                  f"  logic {inverse};"]

        # Asynchronous clear and preset, both at once as clear_preset_var
        clear, preset = attribute(flop_body, "clear"), attribute(flop_body, "preset")
        if clear or preset:
            both = [attribute(flop_body, f"clear_preset_var{index}") for index in (1, 2)]
            if clear and preset and not all(value in ("L", "H") for value in both):
                raise LibertyError(f"{name} has clear_preset_var {both}")
            level = {"L": "1'b0", "H": "1'b1"}
            clear_term = expression(clear, set(inputs)) if clear else "1'b0"
            preset_term = expression(preset, set(inputs)) if preset else "1'b0"
            lines += [f"  logic clear_{state};",
                      f"  logic preset_{state};",
                      f"  assign clear_{state} = {clear_term};",
                      f"  assign preset_{state} = {preset_term};",
                      f"  always_ff @({edge} {clock} or posedge clear_{state} or posedge preset_{state})",
                      f"    if (clear_{state} && preset_{state}) {state} <= {level.get(both[0], '')};",
                      f"    else if (clear_{state}) {state} <= 1'b0;",
                      f"    else if (preset_{state}) {state} <= 1'b1;",
                      f"    else {state} <= {expression(next_state, names)};",
                      f"  assign {inverse} = clear_{state} && preset_{state} ? {level.get(both[1], '')} : ~{state};"]
        else:
            lines += [f"  always_ff @({edge} {clock}) {state} <= {expression(next_state, names)};",
                      f"  assign {inverse} = ~{state};"]

    for pin in outputs:
        function = attribute(pins[pin][1], "function")
        if function is None:
            raise LibertyError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, names)};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def write_models(platform, wanted, path, physical=()):
    """Models of the wanted cells; physical cells get empty modules."""
    cells = read_cells(liberty_files(platform), set(wanted) - set(physical))
    with open(path, "w") as out:
        out.write(f"// {os.path.basename(path)} : written by tests/checks/liberty_models.py from the SS Liberty\n\n")
        for name in sorted(physical):
            out.write(f"module {name};\nendmodule\n\n")
        for name in sorted(cells):
            out.write(model(name, cells[name]))
            out.write("\n")
    return cells
