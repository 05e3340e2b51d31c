#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

CORDIC_LATENCY = 22
# the angle word has no bypass, so a rotation reads an angle one cycle after its write
ANGLE_LATENCY = CORDIC_LATENCY + 1
LOAD_DELAY = 2
SCHEDULE_DEPTH = 192
SLOT_ENTRIES = 8
READ_PORTS = 4
WRITE_PORTS = 2
STAGE_BITS = 3
USER_TONES_RANGE = range(4, 9)

VECTOR = "vector"
ROTATION = "rotation"
GIVENS = "givens"

COMPLEX = "complex"
MAGNITUDES = "magnitudes"

FIELDS = ["a1", "a2", "a3", "a4", "p21", "p31", "p41"]
CODES = ["phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
         "phi22", "phi32", "psi32", "psi42"]

# the phi codes of a column are formed when its row-4 angle arrives, as the
# difference of each row angle, held in a field, and the arriving angle
CODE_ACTIONS = {
    "phi_column1": {"phi11": "a1", "phi21": "a2", "phi31": "a3"},
    "phi_column2": {"phi22": "a2", "phi32": "a3"},
    "psi21": {"psi21": None},
    "psi31": {"psi31": None},
    "psi41": {"psi41": None},
    "psi32": {"psi32": None},
    "psi42": {"psi42": None},
}

EXPECTED_CODES = {
    "phi11": ("phi", "a1", "a4"),
    "phi21": ("phi", "a2", "a4"),
    "phi31": ("phi", "a3", "a4"),
    "psi21": ("psi", "p21"),
    "psi31": ("psi", "p31"),
    "psi41": ("psi", "p41"),
    "phi22": ("phi", "b2", "b4"),
    "phi32": ("phi", "b3", "b4"),
    "psi32": ("psi", "q32"),
    "psi42": ("psi", "q42"),
}


@dataclass(frozen=True)
class Step:
    name: str
    kind: str
    operands: str
    inputs: tuple
    outputs: tuple
    angle_in: str = None
    angle_out: str = None


# steps 1 to 6 of one user-tone on named values, h<row><column> being the loaded elements
PROGRAM = [
    Step("a1", VECTOR, COMPLEX, ("h11",), ("m1",), angle_out="a1"),
    Step("a2", VECTOR, COMPLEX, ("h21",), ("m2",), angle_out="a2"),
    Step("a3", VECTOR, COMPLEX, ("h31",), ("m3",), angle_out="a3"),
    Step("a4", VECTOR, COMPLEX, ("h41",), ("m4",), angle_out="a4"),
    Step("p21", VECTOR, MAGNITUDES, ("m1", "m2"), ("r2",), angle_out="p21"),
    Step("p31", VECTOR, MAGNITUDES, ("r2", "m3"), ("r3",), angle_out="p31"),
    Step("p41", VECTOR, MAGNITUDES, ("r3", "m4"), ("r4",), angle_out="p41"),
    Step("g1", ROTATION, COMPLEX, ("h12",), ("g1",), angle_in="a1"),
    Step("g2", ROTATION, COMPLEX, ("h22",), ("g2",), angle_in="a2"),
    Step("g3", ROTATION, COMPLEX, ("h32",), ("g3",), angle_in="a3"),
    Step("g4", ROTATION, COMPLEX, ("h42",), ("g4",), angle_in="a4"),
    Step("givens2", GIVENS, COMPLEX, ("g1", "g2"), ("g1'", "g2'"), angle_in="p21"),
    Step("givens3", GIVENS, COMPLEX, ("g1'", "g3"), ("g1''", "g3'"), angle_in="p31"),
    Step("givens4", GIVENS, COMPLEX, ("g1''", "g4"), ("g1'''", "g4'"), angle_in="p41"),
    Step("b2", VECTOR, COMPLEX, ("g2'",), ("n2",), angle_out="b2"),
    Step("b3", VECTOR, COMPLEX, ("g3'",), ("n3",), angle_out="b3"),
    Step("b4", VECTOR, COMPLEX, ("g4'",), ("n4",), angle_out="b4"),
    Step("q32", VECTOR, MAGNITUDES, ("n2", "n3"), ("s3",), angle_out="q32"),
    Step("q42", VECTOR, MAGNITUDES, ("s3", "n4"), ("s4",), angle_out="q42"),
]

STEPS = {step.name: step for step in PROGRAM}

# store element (r, c) goes to entry 4c + r, so entries 0 to 3 hold column 1
LOADED = {f"h{row + 1}{column + 1}": 4 * column + row
          for row in range(4) for column in range(2)}
LOADED_VALUE = {entry: value for value, entry in LOADED.items()}

# field and code action of each vectoring result, where b2 and b3 reuse the fields of a2 and a3
ANGLE_ACTIONS = {
    "a1": ("a1", None),
    "a2": ("a2", None),
    "a3": ("a3", None),
    "a4": ("a4", "phi_column1"),
    "p21": ("p21", "psi21"),
    "p31": ("p31", "psi31"),
    "p41": ("p41", "psi41"),
    "b2": ("a2", None),
    "b3": ("a3", None),
    "b4": (None, "phi_column2"),
    "q32": (None, "psi32"),
    "q42": (None, "psi42"),
}


@dataclass(frozen=True)
class Operation:
    name: str
    kind: str
    operands: str
    issue: int
    reads: tuple
    writes: tuple
    field_in: str = None
    field_out: str = None
    code: str = None


@dataclass(frozen=True)
class Load:
    entry: int
    cycle: int
    port: int


@dataclass(frozen=True)
class Schedule:
    user_tones: int
    interval: int
    loads: tuple
    operations: tuple
    pack: int


class ScheduleError(Exception):
    pass


def interval(user_tones):
    return -(-SCHEDULE_DEPTH // user_tones)


def load_port(entry):
    return 0 if entry < 4 else 1


def write_ports(operation):
    if operation.kind == VECTOR:
        return (0,)
    if operation.kind == ROTATION:
        return (1,)
    return (0, 1)


def rotation_pipes(operation):
    return (0,) if operation.kind == ROTATION else (0, 1)


def resources(operation):
    issue = operation.issue
    done = issue + CORDIC_LATENCY
    needs = [(issue, "read ports", len(operation.reads), READ_PORTS)]
    if operation.kind == VECTOR:
        needs.append((issue, "vectoring issue", 1, 1))
        needs.append((done, "angle write", 1, 1))
    else:
        needs.append((issue, "angle read", 1, 1))
        needs.extend((issue, f"rotation pipe {pipe}", 1, 1) for pipe in rotation_pipes(operation))
    needs.extend((done, f"write port {port}", 1, 1) for port in write_ports(operation))
    needs.append((done, "write ports", len(operation.writes), WRITE_PORTS))
    return needs


def load_resources(load):
    return [(load.cycle, f"write port {load.port}", 1, 1),
            (load.cycle, "write ports", 1, WRITE_PORTS)]


class Reservations:
    def __init__(self, period):
        self.period = period
        self.used = {}

    def free(self, needs):
        return all(self.used.get((cycle % self.period, resource), 0) + count <= limit
                   for cycle, resource, count, limit in needs)

    def take(self, needs):
        for cycle, resource, count, _ in needs:
            key = (cycle % self.period, resource)
            self.used[key] = self.used.get(key, 0) + count


def build(user_tones):
    period = interval(user_tones)
    reservations = Reservations(period)

    # loads, both columns side by side, as early as the store word allows
    loads = []
    for entry in range(SLOT_ENTRIES):
        load = Load(entry, LOAD_DELAY, load_port(entry))
        while not reservations.free(load_resources(load)):
            load = Load(entry, load.cycle + 1, load.port)
        reservations.take(load_resources(load))
        loads.append(load)

    # steps in program order, each as early as its inputs and the residues allow
    ready = {LOADED_VALUE[load.entry]: load.cycle for load in loads}
    angle_ready = {}
    field_written = {}
    entries = dict(LOADED)
    operations = []
    for step in PROGRAM:
        # results go in place, to the entry of the last input, whose value dies with this read
        reads = tuple(entries[value] for value in step.inputs)
        writes = reads if step.kind == GIVENS else reads[-1:]
        entries.update(zip(step.outputs, writes))
        field, code = ANGLE_ACTIONS.get(step.name, (None, None))

        earliest = max(ready[value] for value in step.inputs)
        if step.angle_in:
            earliest = max(earliest, angle_ready[step.angle_in])
        for row_field in CODE_ACTIONS.get(code, {}).values():
            if row_field:
                earliest = max(earliest, field_written[row_field] + 1 - CORDIC_LATENCY)

        issue = earliest
        while True:
            operation = Operation(step.name, step.kind, step.operands, issue, reads, writes,
                                  step.angle_in, field, code)
            if reservations.free(resources(operation)):
                break
            issue += 1
        reservations.take(resources(operation))
        operations.append(operation)

        for value in step.outputs:
            ready[value] = issue + CORDIC_LATENCY
        if step.angle_out:
            angle_ready[step.angle_out] = issue + ANGLE_LATENCY
        if field:
            field_written[field] = issue + CORDIC_LATENCY

    pack = max(operation.issue for operation in operations) + ANGLE_LATENCY
    return Schedule(user_tones, period, tuple(loads), tuple(operations), pack)


def check(schedule):
    errors = []
    period = schedule.interval
    turns = schedule.user_tones * period

    # every step exactly once, in the form the program gives
    names = [operation.name for operation in schedule.operations]
    for step in PROGRAM:
        if names.count(step.name) != 1:
            errors.append(f"step {step.name} appears {names.count(step.name)} times")
    operations = [operation for operation in schedule.operations if operation.name in STEPS]
    for operation in schedule.operations:
        step = STEPS.get(operation.name)
        if step is None:
            errors.append(f"operation {operation.name} is not a step")
        elif (operation.kind, operation.operands) != (step.kind, step.operands):
            errors.append(f"{operation.name} is a {operation.kind} on {operation.operands}")
        elif len(operation.reads) != len(step.inputs) or len(operation.writes) != len(step.outputs):
            errors.append(f"{operation.name} reads or writes the wrong number of entries")
        for entry in operation.reads + operation.writes:
            if not 0 <= entry < SLOT_ENTRIES:
                errors.append(f"{operation.name} uses entry {entry} outside the slot")

    # loads from the store word, two cycles after the load read until the next load
    loaded = sorted(load.entry for load in schedule.loads)
    if loaded != list(range(SLOT_ENTRIES)):
        errors.append(f"loads write entries {loaded}, not each of the slot's {SLOT_ENTRIES} once")
    for load in schedule.loads:
        if not LOAD_DELAY <= load.cycle <= period:
            errors.append(f"load of entry {load.entry} at {load.cycle} falls outside cycles "
                          f"{LOAD_DELAY} to {period}")
        if load.port != load_port(load.entry):
            errors.append(f"load of entry {load.entry} uses write port {load.port}")

    # ports, pipelines and the angle word, per residue
    usage = {}
    claims = [(need, f"load {load.entry}") for load in schedule.loads for need in load_resources(load)]
    claims += [(need, operation.name) for operation in operations for need in resources(operation)]
    for (cycle, resource, count, limit), who in claims:
        key = (cycle % period, resource)
        total, users = usage.get(key, (0, []))
        usage[key] = (total + count, users + [who])
        if total + count > limit:
            errors.append(f"residue {cycle % period}: {resource} used {total + count} times, "
                          f"limit {limit} ({', '.join(users + [who])})")

    # entries are written and bypass-readable at issue + 22, angle fields a cycle later
    entry_writes = {entry: [] for entry in range(SLOT_ENTRIES)}
    for load in schedule.loads:
        if load.entry in LOADED_VALUE:
            entry_writes[load.entry].append((load.cycle, LOADED_VALUE[load.entry], f"load {load.entry}"))
    field_writes = {field: [] for field in FIELDS}
    for operation in operations:
        step = STEPS[operation.name]
        done = operation.issue + CORDIC_LATENCY
        for entry, value in zip(operation.writes, step.outputs):
            entry_writes.setdefault(entry, []).append((done, value, operation.name))
        if operation.field_out:
            field_writes.setdefault(operation.field_out, []).append((done, step.angle_out, operation.name))

    def entry_value(entry, cycle):
        visible = [write for write in entry_writes.get(entry, []) if write[0] <= cycle]
        return max(visible)[1] if visible else None

    def field_value(field, cycle):
        visible = [write for write in field_writes.get(field, []) if write[0] < cycle]
        return max(visible)[1] if visible else None

    code_writes = {}
    for operation in operations:
        step = STEPS[operation.name]
        for entry, value in zip(operation.reads, step.inputs):
            found = entry_value(entry, operation.issue)
            if found == value:
                continue
            late = [write for write in entry_writes.get(entry, []) if write[1] == value]
            if late and late[0][0] > operation.issue:
                errors.append(f"{operation.name} issues at {operation.issue}, before its input {value} "
                              f"is written to entry {entry} at {late[0][0]} by {late[0][2]}")
            else:
                errors.append(f"{operation.name} reads entry {entry} at {operation.issue} and finds "
                              f"{found} instead of {value}")
        if step.angle_in:
            found = field_value(operation.field_in, operation.issue)
            if found != step.angle_in:
                errors.append(f"{operation.name} reads angle field {operation.field_in} at "
                              f"{operation.issue} and finds {found} instead of {step.angle_in}")
        if operation.code:
            done = operation.issue + CORDIC_LATENCY
            for name, row_field in CODE_ACTIONS[operation.code].items():
                if row_field:
                    formed = ("phi", field_value(row_field, done), step.angle_out)
                else:
                    formed = ("psi", step.angle_out)
                if formed != EXPECTED_CODES[name]:
                    errors.append(f"{operation.name} forms {name} at {done} from {formed[1:]} "
                                  f"instead of {EXPECTED_CODES[name][1:]}")
                code_writes.setdefault(name, []).append(done)

    # no value is overwritten while a later operation still reads it
    for entry, writes in entry_writes.items():
        ordered = sorted(writes)
        for (_, value, _), (later, _, writer) in zip(ordered, ordered[1:]):
            for reader in operations:
                if value in STEPS[reader.name].inputs and reader.issue >= later:
                    errors.append(f"entry {entry} is overwritten by {writer} at {later} while "
                                  f"{reader.name} still reads {value} at {reader.issue}")
        if len({cycle for cycle, _, _ in writes}) != len(writes):
            errors.append(f"entry {entry} is written twice in one cycle")

    # the word is packed after its last code, and the slot is free when its turn comes again
    for name in CODES:
        cycles = code_writes.get(name, [])
        if len(cycles) != 1:
            errors.append(f"code {name} is formed {len(cycles)} times")
        elif cycles[0] >= schedule.pack:
            errors.append(f"pack at {schedule.pack} does not follow code {name} at {cycles[0]}")
    if schedule.pack + 1 > turns:
        errors.append(f"slot span {schedule.pack + 1} exceeds {turns} cycles")

    if errors:
        raise ScheduleError(f"USER_TONES = {schedule.user_tones}:\n  " + "\n  ".join(errors))
    return summary(schedule)


def summary(schedule):
    return {
        "user_tones": schedule.user_tones,
        "interval": schedule.interval,
        "reads": sum(len(operation.reads) for operation in schedule.operations),
        "writes": len(schedule.loads) + sum(len(operation.writes) for operation in schedule.operations),
        "vectoring": sum(operation.kind == VECTOR for operation in schedule.operations),
        "rotations": sum(len(rotation_pipes(operation)) for operation in schedule.operations
                         if operation.kind != VECTOR),
        "span": schedule.pack + 1,
        "turns": schedule.user_tones * schedule.interval,
    }


def events(schedule):
    period = schedule.interval
    table = {}

    def place(resource, cycle, value):
        key = (resource, cycle % period)
        if key in table:
            raise ScheduleError(f"USER_TONES = {schedule.user_tones}: {resource} twice at residue "
                                f"{cycle % period}")
        table[key] = (cycle // period, value)

    for load in schedule.loads:
        place(f"write{load.port}", load.cycle, (load.entry, "LOAD", f"load h{LOADED_VALUE[load.entry][1:]}"))
    for operation in schedule.operations:
        done = operation.issue + CORDIC_LATENCY
        if operation.kind == VECTOR:
            place("vector", operation.issue, operation)
            place("write0", done, (operation.writes[0], "VECTOR", operation.name))
            place("angle", done, operation)
        else:
            place("rotation", operation.issue, operation)
            if operation.kind == ROTATION:
                place("write1", done, (operation.writes[0], "ROTATION", operation.name))
            else:
                place("write0", done, (operation.writes[0], "GIVENS", operation.name))
                place("write1", done, (operation.writes[1], "GIVENS", operation.name))
    place("pack", schedule.pack, None)
    return table


def field_name(field):
    return f"FIELD_{field.upper()}" if field else "FIELD_NONE"


def code_name(code):
    return f"CODE_{code.upper()}" if code else "CODE_NONE"


def table_function(lines, kind, name, schedules, render):
    lines.append(f"  function automatic {kind} {name}(int user_tones, int residue);")
    lines.append("    case (user_tones)")
    for schedule, table, selector in schedules:
        entries = sorted((key[1], value) for key, value in table.items() if key[0] == selector)
        lines.append(f"      {schedule.user_tones}:")
        lines.append("        case (residue)")
        for residue, (stage, value) in entries:
            lines.append(f"          {residue}: return {render(stage, value)}")
        lines.append("          default: return '0;")
        lines.append("        endcase")
    lines.append("      default: return '0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")


def render_package(schedules):
    tables = [(schedule, events(schedule)) for schedule in schedules]
    lines = [
        "// generated by model/schedule.py from the checked engine schedule, do not edit",
        "package givens_schedule_pkg;",
        "",
        f"  localparam int SCHEDULE_DEPTH = {SCHEDULE_DEPTH};",
        "",
        "  typedef enum logic [0:0] {",
        "    OPERANDS_COMPLEX,",
        "    OPERANDS_MAGNITUDES",
        "  } vector_operands_t;",
        "",
        "  typedef enum logic [1:0] {",
        "    SOURCE_LOAD,",
        "    SOURCE_VECTOR,",
        "    SOURCE_ROTATION,",
        "    SOURCE_GIVENS",
        "  } write_source_t;",
        "",
        "  typedef enum logic [2:0] {",
        "    FIELD_NONE,",
    ]
    lines += [f"    {field_name(field)}," for field in FIELDS]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "  } angle_field_t;",
        "",
        "  typedef enum logic [2:0] {",
        "    CODE_NONE,",
    ]
    lines += [f"    {code_name(code)}," for code in CODE_ACTIONS]
    lines[-1] = lines[-1].rstrip(",")
    lines += [
        "  } angle_code_t;",
        "",
        "  typedef struct packed {",
        "    logic             valid;",
        f"    logic [{STAGE_BITS - 1}:0]       stage;",
        "    vector_operands_t operands;",
        "    logic [2:0]       entry_x;",
        "    logic [2:0]       entry_y;",
        "  } vector_step_t;",
        "",
        "  typedef struct packed {",
        "    logic         valid;",
        f"    logic [{STAGE_BITS - 1}:0]   stage;",
        "    logic         givens;",
        "    logic [2:0]   entry_x;",
        "    logic [2:0]   entry_y;",
        "    angle_field_t field;",
        "  } rotation_step_t;",
        "",
        "  typedef struct packed {",
        "    logic          valid;",
        f"    logic [{STAGE_BITS - 1}:0]    stage;",
        "    logic [2:0]    entry;",
        "    write_source_t source;",
        "  } write_step_t;",
        "",
        "  typedef struct packed {",
        "    logic         valid;",
        f"    logic [{STAGE_BITS - 1}:0]   stage;",
        "    angle_field_t field;",
        "    angle_code_t  code;",
        "  } angle_step_t;",
        "",
        "  typedef struct packed {",
        "    logic       valid;",
        f"    logic [{STAGE_BITS - 1}:0] stage;",
        "  } pack_step_t;",
        "",
        "  function automatic int interval(int user_tones);",
        "    return (SCHEDULE_DEPTH + user_tones - 1) / user_tones;",
        "  endfunction",
        "",
        "  function automatic vector_step_t vector_op(int stage, vector_operands_t operands, int x, int y);",
        "    vector_step_t step;",
        "    step.valid = 1'b1;",
        "    step.stage = 3'(stage);",
        "    step.operands = operands;",
        "    step.entry_x = 3'(x);",
        "    step.entry_y = 3'(y);",
        "    return step;",
        "  endfunction",
        "",
        "  function automatic rotation_step_t rotation_op(int stage, logic givens, int x, int y, angle_field_t field);",
        "    rotation_step_t step;",
        "    step.valid = 1'b1;",
        "    step.stage = 3'(stage);",
        "    step.givens = givens;",
        "    step.entry_x = 3'(x);",
        "    step.entry_y = 3'(y);",
        "    step.field = field;",
        "    return step;",
        "  endfunction",
        "",
        "  function automatic write_step_t write_op(int stage, int entry, write_source_t source);",
        "    write_step_t step;",
        "    step.valid = 1'b1;",
        "    step.stage = 3'(stage);",
        "    step.entry = 3'(entry);",
        "    step.source = source;",
        "    return step;",
        "  endfunction",
        "",
        "  function automatic angle_step_t angle_op(int stage, angle_field_t field, angle_code_t code);",
        "    angle_step_t step;",
        "    step.valid = 1'b1;",
        "    step.stage = 3'(stage);",
        "    step.field = field;",
        "    step.code = code;",
        "    return step;",
        "  endfunction",
        "",
        "  function automatic pack_step_t pack_op(int stage);",
        "    pack_step_t step;",
        "    step.valid = 1'b1;",
        "    step.stage = 3'(stage);",
        "    return step;",
        "  endfunction",
        "",
    ]

    def vector(stage, operation):
        operands = "OPERANDS_MAGNITUDES" if operation.operands == MAGNITUDES else "OPERANDS_COMPLEX"
        x = operation.reads[0]
        y = operation.reads[-1]
        return f"vector_op({stage}, {operands}, {x}, {y});  // {operation.name}"

    def rotation(stage, operation):
        givens = "1'b1" if operation.kind == GIVENS else "1'b0"
        x = operation.reads[0]
        y = operation.reads[-1]
        return f"rotation_op({stage}, {givens}, {x}, {y}, {field_name(operation.field_in)});  // {operation.name}"

    def write(stage, value):
        entry, source, label = value
        return f"write_op({stage}, {entry}, SOURCE_{source});  // {label}"

    def angle(stage, operation):
        return (f"angle_op({stage}, {field_name(operation.field_out)}, {code_name(operation.code)});"
                f"  // {operation.name}")

    def pack(stage, _):
        return f"pack_op({stage});"

    table_function(lines, "vector_step_t", "vector_at",
                   [(s, t, "vector") for s, t in tables], vector)
    table_function(lines, "rotation_step_t", "rotation_at",
                   [(s, t, "rotation") for s, t in tables], rotation)
    for port in range(WRITE_PORTS):
        table_function(lines, "write_step_t", f"write{port}_at",
                       [(s, t, f"write{port}") for s, t in tables], write)
    table_function(lines, "angle_step_t", "angle_at",
                   [(s, t, "angle") for s, t in tables], angle)
    table_function(lines, "pack_step_t", "pack_at",
                   [(s, t, "pack") for s, t in tables], pack)
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def summary_table(figures):
    header = ("USER_TONES", "II", "reads", "writes", "vectoring", "rotations", "span", "U x II")
    rows = [header]
    for f in figures:
        rows.append((str(f["user_tones"]), str(f["interval"]),
                     f"{f['reads']} of {READ_PORTS * f['interval']}",
                     f"{f['writes']} of {WRITE_PORTS * f['interval']}",
                     f"{f['vectoring']} of {f['interval']}",
                     f"{f['rotations']} of {2 * f['interval']}",
                     str(f["span"]), str(f["turns"])))
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows)


def main():
    parser = argparse.ArgumentParser(description="build and check the Givens engine schedule")
    parser.add_argument("--package", type=Path,
                        default=Path(__file__).resolve().parent.parent / "rtl" / "givens_schedule_pkg.sv")
    arguments = parser.parse_args()

    schedules = [build(user_tones) for user_tones in USER_TONES_RANGE]
    try:
        figures = [check(schedule) for schedule in schedules]
    except ScheduleError as error:
        print(f"schedule check failed, {error}", file=sys.stderr)
        return 1

    arguments.package.write_text(render_package(schedules))
    print(summary_table(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
