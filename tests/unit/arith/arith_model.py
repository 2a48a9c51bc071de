WINDOW_ROWS = 11
RANGE_Y16 = 32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def split_shift(shift):
    whole = (shift + 8) >> 4
    return whole, shift - 16 * whole


def displace(x, y, plane, bypass, stripe_offset, center_x, center_y,
             coef_red, coef_blue, range_x16):
    coef = coef_blue if plane else coef_red
    k1 = signed(coef, 16)
    k2 = signed(coef >> 16, 16)

    column = x + stripe_offset
    u = column - center_x
    v = y - center_y
    r2 = u * u + v * v
    q = r2 >> 12
    q2 = (q * q) >> 8
    s = k1 * q + k2 * q2
    sc = s >> 16
    dx = (u * sc) >> 10
    dy = (v * sc) >> 10

    shift_x = clamp(dx, -range_x16, range_x16)
    shift_y = clamp(dy, -RANGE_Y16, RANGE_Y16)
    if bypass:
        shift_x = 0
        shift_y = 0

    ix, fx = split_shift(shift_x)
    iy, fy = split_shift(shift_y)
    return ix, iy, fx, fy


def window_sample(window, window_cols, a, b):
    index = (a + 5) * window_cols + (b + 5)
    return (window >> (16 * index)) & 0xFFFF


def gather(window, window_cols, ix, iy):
    neighborhood = 0
    for j in range(-2, 3):
        for i in range(-2, 3):
            sample = window_sample(window, window_cols, iy + j, ix + i)
            neighborhood |= sample << (16 * ((j + 2) * 5 + (i + 2)))
    return neighborhood


def pair(odd, fraction):
    if odd:
        return -1, 1, 16 + fraction
    if fraction >= 0:
        return 0, 2, fraction
    return -2, 0, 32 + fraction


def correction(n, ix_odd, iy_odd):
    center = n(0, 0)
    horizontal = n(0, -2) + n(0, 2)
    vertical = n(-2, 0) + n(2, 0)
    diagonal = n(-1, -1) + n(-1, 1) + n(1, -1) + n(1, 1)

    if not ix_odd and not iy_odd:
        return 0
    if ix_odd and not iy_odd:
        return 10 * center - 2 * horizontal - 2 * diagonal + vertical
    if iy_odd and not ix_odd:
        return 10 * center - 2 * vertical - 2 * diagonal + horizontal

    gradient_h = abs(n(0, -1) - n(0, 1))
    gradient_v = abs(n(-1, 0) - n(1, 0))
    if gradient_h < gradient_v:
        return 12 * center - 6 * horizontal
    if gradient_v < gradient_h:
        return 12 * center - 6 * vertical
    return 12 * center - 3 * (horizontal + vertical)


def interp_unclamped(neighborhood, ix_odd, iy_odd, fx, fy):
    def n(j, i):
        return (neighborhood >> (16 * ((j + 2) * 5 + (i + 2)))) & 0xFFFF

    ca, cb, wx = pair(ix_odd, fx)
    ra, rb, wy = pair(iy_odd, fy)
    top = n(ra, ca) * (32 - wx) + n(ra, cb) * wx
    bottom = n(rb, ca) * (32 - wx) + n(rb, cb) * wx
    estimate = top * (32 - wy) + bottom * wy

    c16 = correction(n, ix_odd, iy_odd)
    fade = (8 - abs(fx)) * (8 - abs(fy))
    return (estimate + c16 * fade + 512) >> 10


def interp(neighborhood, ix_odd, iy_odd, fx, fy):
    return clamp(interp_unclamped(neighborhood, ix_odd, iy_odd, fx, fy), 0, 65535)
