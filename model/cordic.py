ITERATIONS = 18
ANGLE_BITS = 18
DATA_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
HALF_TURN = 1 << (ANGLE_BITS - 1)
QUARTER_TURN = 1 << (ANGLE_BITS - 2)

ATAN_TABLE = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163,
              81, 41, 20, 10, 5, 3, 1, 1, 0]
GAIN = 79594


def signed_angle(angle):
    angle &= ANGLE_MASK
    return angle - (1 << ANGLE_BITS) if angle >= HALF_TURN else angle


def check_data(*values):
    # the hardware is 18 bits wide, so a value outside it would wrap there
    for value in values:
        if not -(1 << (DATA_BITS - 1)) <= value < (1 << (DATA_BITS - 1)):
            raise OverflowError(f"{value} does not fit {DATA_BITS} bits")


def correct(v):
    return (v * GAIN + (1 << 16)) >> 17


def vectoring(x, y):
    check_data(x, y)

    # pre-rotation into the right half plane
    if x < 0:
        x, y, z = -x, -y, HALF_TURN
    else:
        z = 0
    check_data(x, y)

    # micro-rotations
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        z &= ANGLE_MASK
        check_data(x, y)

    return correct(x), z


def rotation(x, y, angle):
    check_data(x, y)

    # pre-rotation by a half turn
    z = signed_angle(-angle)
    if z >= QUARTER_TURN or z < -QUARTER_TURN:
        x, y, z = -x, -y, signed_angle(z - HALF_TURN)
    check_data(x, y)

    # micro-rotations
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        check_data(x, y)

    return correct(x), correct(y)
