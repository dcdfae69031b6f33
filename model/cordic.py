ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
WIDTH = 20


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def vector(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    x = wrap(x, WIDTH)
    y = wrap(y, WIDTH)

    for i, step in enumerate(ATAN):
        if y < 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        x = wrap(x, WIDTH)
        y = wrap(y, WIDTH)

    return z & 0xFFFF, x


def rotate(x, y, phi):
    phi &= 0xFFFF

    # QUADRANT
    quadrant = phi >> 14
    if quadrant == 1:
        x, y = y, -x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = -y, x
    x = wrap(x, WIDTH)
    y = wrap(y, WIDTH)

    # RESIDUAL ANGLE
    z = phi & 0x3FFF
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z - step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z + step
        x = wrap(x, WIDTH)
        y = wrap(y, WIDTH)

    return x, y
