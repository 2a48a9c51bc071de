import argparse
import random
import sys

import arith_model as model


def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def require(seen, names, unit):
    missing = [name for name in names if not seen.get(name)]
    if missing:
        sys.exit("{}: vectors miss corner cases: {}".format(unit, ", ".join(missing)))


# displacement

def random_coef(rng, style):
    if style == "zero":
        return 0
    if style == "extreme":
        k1 = rng.choice([-32768, -32767, 32767, 0, 1, -1])
        k2 = rng.choice([-32768, -32767, 32767, 0, 1, -1])
    elif style == "large":
        k1 = rng.randint(-32768, 32767)
        k2 = rng.randint(-32768, 32767)
    else:
        k1 = rng.choice([-1, 1]) * int(2 ** rng.uniform(0, 14))
        k2 = rng.choice([-1, 1]) * int(2 ** rng.uniform(0, 14))
    return (k1 & 0xFFFF) | ((k2 & 0xFFFF) << 16)


def random_bank_config(rng):
    style = rng.choice(["zero", "extreme", "large", "moderate", "moderate", "moderate"])
    if rng.random() < 0.2:
        stripe_offset = rng.choice([0, 8191])
        center_x = rng.choice([0, 16383, 960])
        center_y = rng.choice([0, 8191, 540])
    else:
        stripe_offset = rng.choice([0, rng.randint(0, 8191)])
        center_x = rng.randint(0, 16383)
        center_y = rng.randint(0, 8191)
    return {
        "stripe_offset": stripe_offset,
        "center_x": center_x,
        "center_y": center_y,
        "coef_red": random_coef(rng, style),
        "coef_blue": random_coef(rng, style),
        "bypass": int(rng.random() < 0.1),
    }


def displace_vectors(rng, count, range_x16, lines):
    seen = {}
    config = [random_bank_config(rng), random_bank_config(rng)]
    for bank in (0, 1):
        lines.append(config_line(bank, config[bank]))

    for index in range(count):
        if index % 200 == 199:
            bank = rng.randint(0, 1)
            config[bank] = random_bank_config(rng)
            lines.append(config_line(bank, config[bank]))

        bank = rng.randint(0, 1)
        plane = rng.randint(0, 1)
        setting = config[bank]
        x = rng.choice([0, 2047, rng.randint(0, 2047)])
        y = rng.choice([0, 8191, rng.randint(0, 8191)])

        # sites near the center reach the fraction and shift corners more often
        if rng.random() < 0.3:
            column = setting["center_x"] - setting["stripe_offset"] + rng.randint(-400, 400)
            x = model.clamp(column, 0, 2047)
            y = model.clamp(setting["center_y"] + rng.randint(-400, 400), 0, 8191)

        ix, iy, fx, fy = model.displace(
            x, y, plane, setting["bypass"], setting["stripe_offset"],
            setting["center_x"], setting["center_y"],
            setting["coef_red"], setting["coef_blue"], range_x16)
        lines.append(" ".join([
            "1", hex_field(x, 11), hex_field(y, 13), str(plane), str(bank),
            hex_field(ix, 3), hex_field(iy, 3), hex_field(fx, 4), hex_field(fy, 4)]))

        shift_x = 16 * ix + fx
        shift_y = 16 * iy + fy
        seen["bank{}".format(bank)] = True
        seen["plane{}".format(plane)] = True
        seen["bypass"] = seen.get("bypass") or setting["bypass"]
        seen["zero coefficients"] = seen.get("zero coefficients") or (
            setting["coef_red" if plane == 0 else "coef_blue"] == 0 and not setting["bypass"])
        coef = setting["coef_red" if plane == 0 else "coef_blue"]
        radius_squared = (x + setting["stripe_offset"] - setting["center_x"]) ** 2 + (y - setting["center_y"]) ** 2
        seen["k2 alone inside 1730 px"] = seen.get("k2 alone inside 1730 px") or (
            coef & 0xFFFF == 0 and coef >> 16 and not setting["bypass"]
            and radius_squared < 1730 ** 2 and (shift_x or shift_y))
        seen["clamp x high"] = seen.get("clamp x high") or shift_x == range_x16
        seen["clamp x low"] = seen.get("clamp x low") or shift_x == -range_x16
        seen["clamp y high"] = seen.get("clamp y high") or shift_y == model.RANGE_Y16
        seen["clamp y low"] = seen.get("clamp y low") or shift_y == -model.RANGE_Y16
        for name, value in (("fx", fx), ("fy", fy)):
            seen["{} {}".format(name, value)] = True
        seen["ix {}".format(ix)] = True
        seen["iy {}".format(iy)] = True

    range_x = (range_x16 + 8) >> 4
    names = ["bank0", "bank1", "plane0", "plane1", "bypass", "zero coefficients", "k2 alone inside 1730 px",
             "clamp x high", "clamp x low", "clamp y high", "clamp y low",
             "fx -8", "fx 7", "fy -8", "fy 7"]
    names += ["ix {}".format(value) for value in range(-range_x, range_x + 1)]
    names += ["iy {}".format(value) for value in range(-2, 3)]
    require(seen, names, "displace")


def config_line(bank, setting):
    return " ".join([
        "0", str(bank), hex_field(setting["stripe_offset"], 13),
        hex_field(setting["center_x"], 14), hex_field(setting["center_y"], 13),
        hex_field(setting["coef_red"], 32), hex_field(setting["coef_blue"], 32),
        str(setting["bypass"])])


# gather

def random_window(rng, window_cols):
    style = rng.choice(["random", "random", "extreme", "index"])
    window = 0
    for index in range(model.WINDOW_ROWS * window_cols):
        if style == "random":
            sample = rng.randint(0, 65535)
        elif style == "extreme":
            sample = rng.choice([0, 65535])
        else:
            sample = index
        window |= sample << (16 * index)
    return window


def gather_vectors(rng, count, window_cols, lines):
    range_x = (window_cols - 8) // 2
    seen = {}
    window_bits = model.WINDOW_ROWS * window_cols * 16
    for index in range(count):
        if index < (2 * range_x + 1) * 5:
            ix = index % (2 * range_x + 1) - range_x
            iy = index // (2 * range_x + 1) - 2
        else:
            ix = rng.randint(-range_x, range_x)
            iy = rng.randint(-2, 2)
        window = random_window(rng, window_cols)
        neighborhood = model.gather(window, window_cols, ix, iy)
        lines.append(" ".join([
            hex_field(ix, 3), hex_field(iy, 3),
            hex_field(window, window_bits), hex_field(neighborhood, 400)]))
        seen["select {} {}".format(ix, iy)] = True

    names = ["select {} {}".format(ix, iy)
             for ix in range(-range_x, range_x + 1) for iy in range(-2, 3)]
    require(seen, names, "gather")


# interpolation

def neighborhood_value(samples):
    value = 0
    for index, sample in enumerate(samples):
        value |= sample << (16 * index)
    return value


def place(samples, j, i, sample):
    samples[(j + 2) * 5 + (i + 2)] = sample


def random_neighborhood(rng, style):
    if style == "extreme":
        samples = [rng.choice([0, 65535]) for _ in range(25)]
    elif style == "smooth":
        base = rng.randint(0, 65535)
        samples = [model.clamp(base + rng.randint(-300, 300), 0, 65535) for _ in range(25)]
    else:
        samples = [rng.randint(0, 65535) for _ in range(25)]

    if style == "equal gradients":
        left = rng.randint(0, 65535)
        step = rng.randint(0, 30000) * rng.choice([-1, 1])
        up = rng.randint(0, 65535)
        place(samples, 0, -1, left)
        place(samples, 0, 1, model.clamp(left + step, 0, 65535))
        gradient = abs(model.clamp(left + step, 0, 65535) - left)
        down = up + gradient * rng.choice([-1, 1])
        if not 0 <= down <= 65535:
            down = up - (down - up)
        place(samples, -1, 0, up)
        place(samples, 1, 0, down)
    elif style == "bright site":
        samples = [0] * 25
        place(samples, 0, 0, 65535)
        place(samples, 0, -1, rng.randint(0, 65535))
    elif style == "dark site":
        samples = [65535] * 25
        place(samples, 0, 0, 0)
        place(samples, 0, -1, rng.randint(0, 65535))
    return samples


def interp_vectors(rng, count, lines):
    seen = {}
    styles = ["random", "random", "extreme", "smooth", "equal gradients", "bright site", "dark site"]
    for index in range(count):
        if index < 1024:
            ix_odd = index & 1
            iy_odd = (index >> 1) & 1
            fx = ((index >> 2) & 15) - 8
            fy = ((index >> 6) & 15) - 8
        else:
            ix_odd = rng.randint(0, 1)
            iy_odd = rng.randint(0, 1)
            fx = rng.randint(-8, 7)
            fy = rng.randint(-8, 7)
        samples = random_neighborhood(rng, styles[index % len(styles)])
        neighborhood = neighborhood_value(samples)
        unclamped = model.interp_unclamped(neighborhood, ix_odd, iy_odd, fx, fy)
        out = model.interp(neighborhood, ix_odd, iy_odd, fx, fy)
        lines.append(" ".join([
            hex_field(neighborhood, 400), str(ix_odd), str(iy_odd),
            hex_field(fx, 4), hex_field(fy, 4), hex_field(out, 16)]))

        def n(j, i):
            return samples[(j + 2) * 5 + (i + 2)]

        kind = ["same", "gh", "gv", "opp"][ix_odd + 2 * iy_odd]
        seen[kind] = True
        if kind == "opp":
            gradient_h = abs(n(0, -1) - n(0, 1))
            gradient_v = abs(n(-1, 0) - n(1, 0))
            if gradient_h < gradient_v:
                seen["opp gh < gv"] = True
            elif gradient_v < gradient_h:
                seen["opp gv < gh"] = True
            else:
                seen["opp equal"] = True
                if gradient_h:
                    seen["opp equal nonzero"] = True
        if unclamped < 0:
            seen["clamp low"] = True
        if unclamped > 65535:
            seen["clamp high"] = True
        if fx == 0 and fy == 0 and kind == "same":
            seen["zero shift"] = True
            if out != n(0, 0):
                sys.exit("interp: zero shift does not return the site sample")

    names = ["same", "gh", "gv", "opp", "opp gh < gv", "opp gv < gh", "opp equal",
             "opp equal nonzero", "clamp low", "clamp high", "zero shift"]
    require(seen, names, "interp")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["displace", "gather", "interp"])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=10000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window-cols", type=int, default=12, choices=[10, 12, 14])
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    lines = []
    if arguments.unit == "displace":
        displace_vectors(rng, arguments.count, 8 * (arguments.window_cols - 8), lines)
    elif arguments.unit == "gather":
        gather_vectors(rng, arguments.count, arguments.window_cols, lines)
    else:
        interp_vectors(rng, arguments.count, lines)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
