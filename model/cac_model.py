from dataclasses import dataclass

# WINDOW_COLS 14, chosen at the first synthesis
RANGE_X16 = 48
RANGE_Y16 = 32
SAMPLE_MAX = 65535

# 2x2 color pattern per CFA_PHASE, indexed [row parity][column parity]
CFA_PATTERNS = {
    0: (("R", "G"), ("G", "B")),
    1: (("G", "R"), ("B", "G")),
    2: (("G", "B"), ("R", "G")),
    3: (("B", "G"), ("G", "R")),
}

RED = 0
BLUE = 1


@dataclass
class Settings:
    width: int = 1920
    height: int = 1080
    cfa_phase: int = 0
    stripe_offset: int = 0
    center_x: int = 960
    center_y: int = 540
    coef_red: int = 0
    coef_blue: int = 0
    bypass: int = 0

    def check(self):
        if self.width % 2 or not 16 <= self.width <= 2048:
            raise ValueError(f"WIDTH {self.width} out of range")
        if not 12 <= self.height <= 8191:
            raise ValueError(f"HEIGHT {self.height} out of range")
        fit("CFA_PHASE", self.cfa_phase, 2, False)
        fit("STRIPE_OFFSET", self.stripe_offset, 13, False)
        fit("CENTER_X", self.center_x, 14, False)
        fit("CENTER_Y", self.center_y, 13, False)
        fit("COEF_RED", self.coef_red, 32, False)
        fit("COEF_BLUE", self.coef_blue, 32, False)
        fit("BYPASS", self.bypass, 1, False)


def fit(name, value, bits, signed):
    if signed:
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
    else:
        low = 0
        high = (1 << bits) - 1
    if not low <= value <= high:
        kind = "signed" if signed else "unsigned"
        raise OverflowError(f"{name} = {value} does not fit {bits} bits {kind}")
    return value


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_coef(k1, k2):
    return ((k2 & 0xFFFF) << 16) | (k1 & 0xFFFF)


def split_coef(word):
    return to_signed16(word), to_signed16(word >> 16)


def clamp(value, low, high):
    return max(low, min(high, value))


def cfa_color(phase, y, x):
    return CFA_PATTERNS[phase][y % 2][x % 2]


def site_column(phase, y, beat):
    row = CFA_PATTERNS[phase][y % 2]
    parity = 1 if row[0] == "G" else 0
    return 2 * beat + parity


def mirror(index, size):
    if index < 0:
        index = -index
    elif index > size - 1:
        index = 2 * (size - 1) - index
    if not 0 <= index < size:
        raise IndexError(f"index {index} still outside 0..{size - 1} after one reflection")
    return index


# displacement

def nearest_shift(displacement):
    whole = (displacement + 8) >> 4
    return whole, displacement - 16 * whole


def displace(settings, x, y, plane, range_x16=RANGE_X16):
    fit("x", x, 11, False)
    fit("y", y, 13, False)
    coef = settings.coef_red if plane == RED else settings.coef_blue
    k1, k2 = split_coef(coef)

    big_x = fit("X", x + settings.stripe_offset, 14, False)
    u = fit("u", big_x - settings.center_x, 15, True)
    v = fit("v", y - settings.center_y, 14, True)
    r2 = fit("r2", u * u + v * v, 29, False)
    q = fit("q", r2 >> 12, 17, False)
    q2 = fit("q2", (q * q) >> 8, 25, False)
    s = fit("s", k1 * q + k2 * q2, 42, True)
    sc = fit("sc", s >> 16, 26, True)
    dx = fit("dx", (u * sc) >> 10, 31, True)
    dy = fit("dy", (v * sc) >> 10, 30, True)

    if settings.bypass:
        big_dx = 0
        big_dy = 0
    else:
        big_dx = clamp(dx, -range_x16, range_x16)
        big_dy = clamp(dy, -RANGE_Y16, RANGE_Y16)

    ix, fx = nearest_shift(big_dx)
    iy, fy = nearest_shift(big_dy)
    fit("ix", ix, 3, True)
    fit("iy", iy, 3, True)
    return {
        "u": u, "v": v, "r2": r2, "q": q, "q2": q2, "s": s, "sc": sc,
        "dx": dx, "dy": dy, "Dx": big_dx, "Dy": big_dy,
        "ix": ix, "iy": iy, "fx": fx, "fy": fy,
    }


# gather

def neighborhood(frame, width, height, x, y, ix, iy):
    rows = [mirror(y + iy + j, height) for j in range(-2, 3)]
    columns = [mirror(x + ix + i, width) for i in range(-2, 3)]
    return [[frame[row][column] for column in columns] for row in rows]


# interpolation

def bilinear_pair(odd, fraction):
    if odd:
        return -1, 1, 16 + fraction
    if fraction >= 0:
        return 0, 2, fraction
    return -2, 0, 32 + fraction


def site_class(ix_odd, iy_odd):
    if ix_odd and iy_odd:
        return "OPP"
    if ix_odd:
        return "GH"
    if iy_odd:
        return "GV"
    return "SAME"


def interpolate(block, ix_odd, iy_odd, fx, fy):
    def n(j, i):
        return block[j + 2][i + 2]

    fit("fx", fx, 4, True)
    fit("fy", fy, 4, True)
    column_a, column_b, weight_x = bilinear_pair(ix_odd, fx)
    row_a, row_b, weight_y = bilinear_pair(iy_odd, fy)
    top = fit("Htop", n(row_a, column_a) * (32 - weight_x) + n(row_a, column_b) * weight_x, 21, False)
    bottom = fit("Hbot", n(row_b, column_a) * (32 - weight_x) + n(row_b, column_b) * weight_x, 21, False)
    estimate = fit("E", top * (32 - weight_y) + bottom * weight_y, 26, False)

    # gradient correction of Malvar, He and Cutler, "High-Quality Linear Interpolation
    # for Demosaicing of Bayer-Patterned Color Images", section 3, in 1/16 with the gains folded in
    kind = site_class(ix_odd, iy_odd)
    diagonals = n(-1, -1) + n(-1, 1) + n(1, -1) + n(1, 1)
    horizontal = n(0, -2) + n(0, 2)
    vertical = n(-2, 0) + n(2, 0)
    if kind == "SAME":
        correction = 0
    elif kind == "GH":
        correction = 10 * n(0, 0) - 2 * horizontal - 2 * diagonals + vertical
    elif kind == "GV":
        correction = 10 * n(0, 0) - 2 * vertical - 2 * diagonals + horizontal
    else:
        gradient_h = abs(n(0, -1) - n(0, 1))
        gradient_v = abs(n(-1, 0) - n(1, 0))
        if gradient_h < gradient_v:
            correction = 12 * n(0, 0) - 6 * horizontal
        elif gradient_v < gradient_h:
            correction = 12 * n(0, 0) - 6 * vertical
        else:
            correction = 12 * n(0, 0) - 3 * (horizontal + vertical)

    # the correction fades out towards half-pixel offsets, where the class changes
    fade = (8 - abs(fx)) * (8 - abs(fy))
    product = fit("C16*F", correction * fade, 27, True)
    total = fit("E+C16*F", estimate + product, 28, True)
    out = clamp((total + 512) >> 10, 0, SAMPLE_MAX)
    return {"class": kind, "E": estimate, "C16": correction, "F": fade, "out": out}


# frame

def check_frame(frame, settings):
    if len(frame) != settings.height:
        raise ValueError(f"frame has {len(frame)} rows, HEIGHT is {settings.height}")
    for y, row in enumerate(frame):
        if len(row) != settings.width:
            raise ValueError(f"row {y} has {len(row)} samples, WIDTH is {settings.width}")
        for value in row:
            fit("sample", value, 16, False)


def correct_site(frame, settings, x, y, range_x16=RANGE_X16):
    plane = RED if cfa_color(settings.cfa_phase, y, x) == "R" else BLUE
    record = {"x": x, "y": y, "plane": plane}
    shift = displace(settings, x, y, plane, range_x16)
    record.update(shift)
    block = neighborhood(frame, settings.width, settings.height, x, y, shift["ix"], shift["iy"])
    record.update(interpolate(block, shift["ix"] & 1, shift["iy"] & 1, shift["fx"], shift["fy"]))
    return record


def correct_frame(frame, settings, range_x16=RANGE_X16):
    settings.check()
    check_frame(frame, settings)
    output = [list(row) for row in frame]
    records = []
    for y in range(settings.height):
        for beat in range(settings.width // 2):
            x = site_column(settings.cfa_phase, y, beat)
            record = correct_site(frame, settings, x, y, range_x16)
            output[y][x] = record["out"]
            records.append(record)
    return output, records


# stream packing

def pack_beats(frame):
    beats = []
    for row in frame:
        for column in range(0, len(row), 2):
            beats.append((row[column + 1] << 16) | row[column])
    return beats


def unpack_beats(beats, width, height):
    if len(beats) != width * height // 2:
        raise ValueError(f"{len(beats)} beats for a {width}x{height} frame")
    frame = []
    per_row = width // 2
    for y in range(height):
        row = []
        for beat in beats[y * per_row:(y + 1) * per_row]:
            row.append(beat & 0xFFFF)
            row.append(beat >> 16)
        frame.append(row)
    return frame
