import random
from dataclasses import replace
from pathlib import Path

import pytest

import cordic
import schedule
import tomball_snd_model as model

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "givens_schedule_pkg.sv"


def operation(built, name):
    return next(o for o in built.operations if o.name == name)


def with_operation(built, name, **changes):
    operations = tuple(replace(o, **changes) if o.name == name else o for o in built.operations)
    return replace(built, operations=operations)


def failure(built):
    with pytest.raises(schedule.ScheduleError) as error:
        schedule.check(built)
    return str(error.value)


# built tables

@pytest.mark.parametrize("user_tones, interval", [(4, 48), (5, 39), (6, 32), (7, 28), (8, 24)])
def test_every_user_tones_passes(user_tones, interval):
    figures = schedule.check(schedule.build(user_tones))
    assert figures["interval"] == interval
    assert figures["vectoring"] == 12
    assert figures["rotations"] == 10
    assert figures["reads"] == 27
    assert figures["writes"] == 30
    assert figures["span"] <= user_tones * interval


def test_package_is_current():
    schedules = [schedule.build(u) for u in schedule.USER_TONES_RANGE]
    assert PACKAGE.read_text() == schedule.render_package(schedules)


# broken tables

def test_early_issue_fails():
    built = schedule.build(6)
    # p21 issues in the cycle m2 is written
    early = operation(built, "p21").issue - 1
    message = failure(with_operation(built, "p21", issue=early))
    assert "before its input m2" in message


def test_residue_conflict_fails():
    built = schedule.build(6)
    late = operation(built, "q42").issue + built.interval - 1
    while late % built.interval != operation(built, "a1").issue % built.interval:
        late += 1
    message = failure(with_operation(built, "q42", issue=late))
    assert "vectoring issue used 2 times" in message


def test_live_entry_overwrite_fails():
    built = schedule.build(6)
    # p21 writes r2 over m3, which p31 still has to read
    message = failure(with_operation(built, "p21", writes=(2,)))
    assert "while p31 still reads m3" in message


def test_angle_read_without_bypass_fails():
    built = schedule.build(6)
    producer = operation(built, "a2").issue
    message = failure(with_operation(built, "g2", issue=producer + schedule.CORDIC_LATENCY))
    assert "reads angle field a2" in message


def test_code_before_row_angle_fails():
    built = schedule.build(6)
    # b3 moved after b4 leaves phi32 formed from a3
    message = failure(with_operation(built, "b3", issue=operation(built, "b4").issue + 1))
    assert "forms phi32" in message


def test_load_outside_store_word_fails():
    built = schedule.build(8)
    loads = tuple(replace(load, cycle=built.interval + 1) if load.entry == 7 else load
                  for load in built.loads)
    message = failure(replace(built, loads=loads))
    assert "load of entry 7" in message


def test_span_beyond_turn_fails():
    built = schedule.build(8)
    message = failure(replace(built, pack=built.user_tones * built.interval))
    assert "slot span" in message


# the table run cycle by cycle on numbers gives the model's words

def execute(built, block, user, nc):
    elements = [block[row][column] for column in range(2) for row in range(4)]
    entry_writes = []
    field_writes = []
    codes = {}
    for load in built.loads:
        entry_writes.append((load.cycle, load.entry, elements[load.entry]))

    def entry(number, cycle):
        return max((w for w in entry_writes if w[1] == number and w[0] <= cycle), key=lambda w: w[0])[2]

    def field(name, cycle):
        return max((w for w in field_writes if w[1] == name and w[0] < cycle), key=lambda w: w[0])[2]

    for op in sorted(built.operations, key=lambda o: o.issue):
        done = op.issue + schedule.CORDIC_LATENCY
        inputs = [entry(number, op.issue) for number in op.reads]
        if op.kind == schedule.VECTOR:
            x, y = (inputs[0][0], inputs[1][0]) if op.operands == schedule.MAGNITUDES else inputs[0]
            magnitude, angle = cordic.vectoring(x, y)
            entry_writes.append((done, op.writes[0], (magnitude, 0)))
            if op.code:
                for name, row_field in schedule.CODE_ACTIONS[op.code].items():
                    if row_field:
                        codes[name] = model.phi_code(field(row_field, done), angle)
                    else:
                        codes[name] = model.psi_code(angle)
            if op.field_out:
                field_writes.append((done, op.field_out, angle))
        elif op.kind == schedule.ROTATION:
            rotated = cordic.rotation(*inputs[0], field(op.field_in, op.issue))
            entry_writes.append((done, op.writes[0], rotated))
        else:
            angle = field(op.field_in, op.issue)
            real = cordic.rotation(inputs[0][0], inputs[1][0], angle)
            imaginary = cordic.rotation(inputs[0][1], inputs[1][1], angle)
            entry_writes.append((done, op.writes[0], (real[0], imaginary[0])))
            entry_writes.append((done, op.writes[1], (real[1], imaginary[1])))

    if nc == 1:
        codes = {name: codes[name] for name in model.COLUMN_ONE_FIELDS}
    return model.pack_word(codes, user)


@pytest.mark.parametrize("user_tones", list(schedule.USER_TONES_RANGE))
def test_table_reproduces_model(user_tones):
    rng = random.Random(user_tones)
    built = schedule.build(user_tones)
    for _ in range(40):
        block = [[(rng.randint(-4000, 4000), rng.randint(-4000, 4000)) for _ in range(2)]
                 for _ in range(4)]
        if rng.random() < 0.2:
            block[rng.randrange(4)][0] = (0, 0)
        user = rng.randrange(4)
        nc = rng.choice([1, 2])
        assert execute(built, block, user, nc) == model.user_tone_word(block, user, nc)
