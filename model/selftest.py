import random
import sys
from dataclasses import replace

from model.cac_model import (
    RANGE_X16, RANGE_Y16, RED, Settings, correct_frame, correct_site, displace, interpolate, mirror, pack_coef, site_column,
)

STRONG = Settings(
    width=32, height=14, stripe_offset=3000, center_x=2000, center_y=900,
    coef_red=pack_coef(6000, -900), coef_blue=pack_coef(-5000, 1200),
)

# 5x5 neighborhood used by the hand-computed values, rows j = -2..2, columns i = -2..2
HAND_BLOCK = [
    [100, 200, 300, 400, 500],
    [110, 220, 330, 440, 550],
    [20, 240, 999, 480, 600],
    [130, 260, 390, 520, 650],
    [140, 280, 420, 560, 700],
]


def random_frame(generator, settings):
    return [[generator.randrange(65536) for _ in range(settings.width)] for _ in range(settings.height)]


def block_with(center_right):
    block = [list(row) for row in HAND_BLOCK]
    block[2][3] = center_right
    return block


def fade_frame(width=64, height=16):
    return [[1000 if x == 1 else 0 for x in range(width)] for _ in range(height)]


def fade_output(big_dx):
    # red site at row 0 column 0 of an RGGB frame, zero vertical shift
    frame = fade_frame()
    ix = (big_dx + 8) >> 4
    fx = big_dx - 16 * ix
    rows = [mirror(j, 16) for j in range(-2, 3)]
    columns = [mirror(ix + i, 64) for i in range(-2, 3)]
    block = [[frame[row][column] for column in columns] for row in rows]
    result = interpolate(block, ix & 1, 0, fx, 0)
    return result["out"]


# checks

def check_zero_coefficients():
    generator = random.Random(11)
    for phase in range(4):
        settings = replace(STRONG, cfa_phase=phase, coef_red=0, coef_blue=0)
        frame = random_frame(generator, settings)
        output, records = correct_frame(frame, settings)
        assert output == frame, f"phase {phase}: output differs from input"
        assert len(records) == settings.width * settings.height // 2


def check_bypass():
    generator = random.Random(12)
    settings = replace(STRONG, bypass=1)
    frame = random_frame(generator, settings)
    output, records = correct_frame(frame, settings)
    assert output == frame, "bypass changed the image"
    assert any(record["dx"] != 0 for record in records), "bypass case has no displacement to suppress"


def check_constant_image():
    for value in (0, 1, 777, 40000, 65535):
        frame = [[value] * 32 for _ in range(14)]
        for phase in range(4):
            output, records = correct_frame(frame, replace(STRONG, cfa_phase=phase))
            assert output == frame, f"constant {value} phase {phase} not kept"
            assert any(record["ix"] != 0 for record in records)
        block = [[value] * 5 for _ in range(5)]
        for big_dy in range(-32, 33):
            for big_dx in range(-RANGE_X16, RANGE_X16 + 1):
                ix, fx = (big_dx + 8) >> 4, big_dx - 16 * ((big_dx + 8) >> 4)
                iy, fy = (big_dy + 8) >> 4, big_dy - 16 * ((big_dy + 8) >> 4)
                out = interpolate(block, ix & 1, iy & 1, fx, fy)["out"]
                assert out == value, f"constant {value} gives {out} at ({big_dx}, {big_dy})/16"


def check_green_kept():
    generator = random.Random(13)
    for phase in range(4):
        settings = replace(STRONG, cfa_phase=phase)
        frame = random_frame(generator, settings)
        output, _ = correct_frame(frame, settings)
        for y in range(settings.height):
            for beat in range(settings.width // 2):
                green = site_column(phase, y, beat) ^ 1
                assert output[y][green] == frame[y][green], f"green changed at ({y}, {green})"


def check_fade():
    expected = {15: 547, 16: 625, 23: 78, 24: 0, 31: 0, 32: 0}
    for big_dx, value in expected.items():
        out = fade_output(big_dx)
        assert out == value, f"Dx {big_dx}/16 gives {out}, expected {value}"
    steps = [abs(fade_output(big_dx + 1) - fade_output(big_dx)) for big_dx in range(-RANGE_X16, RANGE_X16)]
    assert max(steps) <= 1000 // 8, f"largest step {max(steps)} over the Dx sweep"


def check_classes():
    cases = [
        (HAND_BLOCK, 0, 0, 4, -4, "SAME", 892016, 0, 16, 871),
        (HAND_BLOCK, 1, 0, -3, 5, "GH", 354600, 6590, 15, 443),
        (HAND_BLOCK, 0, 1, 2, -6, "GV", 372000, 6290, 12, 437),
        (HAND_BLOCK, 1, 1, -8, 7, "OPP", 318400, 7668, 0, 311),
        (block_with(250), 1, 1, 1, -1, "OPP", 374360, 8268, 49, 761),
        (block_with(300), 1, 1, 0, 0, "OPP", 368640, 7968, 64, 858),
    ]
    for block, ix_odd, iy_odd, fx, fy, kind, estimate, correction, fade, out in cases:
        result = interpolate(block, ix_odd, iy_odd, fx, fy)
        got = (result["class"], result["E"], result["C16"], result["F"], result["out"])
        assert got == (kind, estimate, correction, fade, out), f"{kind} fx {fx} fy {fy}: {got}"


def check_clamp():
    low = [[0, 0, 0, 0, 0], [0, 65535, 0, 65535, 0], [65535, 0, 0, 0, 65535],
           [0, 65535, 0, 65535, 0], [0, 0, 0, 0, 0]]
    result = interpolate(low, 1, 0, 0, 0)
    assert result["C16"] == -786420 and result["out"] == 0, result
    high = [[0, 0, 0, 0, 0], [0, 65535, 0, 65535, 0], [0, 0, 65535, 0, 0],
            [0, 65535, 0, 65535, 0], [0, 0, 0, 0, 0]]
    result = interpolate(high, 1, 1, 0, 0)
    assert result["C16"] == 786420 and result["out"] == 65535, result


def check_displacement():
    settings = Settings(stripe_offset=100, center_x=5000, center_y=500, coef_red=pack_coef(100, -2))
    got = displace(settings, 2000, 20, RED)
    expected = {"u": -2900, "v": -480, "r2": 8640400, "q": 2109, "q2": 17374, "s": 176152, "sc": 2,
                "dx": -6, "dy": -1, "Dx": -6, "Dy": -1, "ix": 0, "iy": 0, "fx": -6, "fy": -1}
    assert got == expected, got

    settings = replace(settings, coef_red=pack_coef(1000, -20), coef_blue=pack_coef(-1000, 20))
    got = displace(settings, 2000, 20, RED)
    assert (got["s"], got["sc"], got["dx"], got["dy"]) == (1761520, 26, -74, -13), got
    assert (got["Dx"], got["Dy"], got["ix"], got["fx"], got["iy"], got["fy"]) == (-48, -13, -3, 0, -1, 3), got
    got = displace(settings, 2000, 20, 1)
    assert (got["s"], got["sc"], got["dx"], got["dy"]) == (-1761520, -27, 76, 12), got
    assert (got["Dx"], got["Dy"], got["ix"], got["fx"], got["iy"], got["fy"]) == (48, 12, 3, 0, 1, -4), got


def check_extreme_widths():
    # the largest operands of every stage must stay inside the stated widths
    for center_x, stripe, x in ((16383, 0, 0), (0, 8191, 2047)):
        for center_y, y in ((8191, 0), (0, 8191)):
            for k1, k2 in ((-32768, -32768), (32767, 32767)):
                settings = Settings(stripe_offset=stripe, center_x=center_x, center_y=center_y,
                                    coef_red=pack_coef(k1, k2))
                got = displace(settings, x, y, RED)
                assert abs(got["Dx"]) == RANGE_X16 and abs(got["Dy"]) == RANGE_Y16, got


def check_sites_and_mirror():
    assert [site_column(phase, 0, 0) for phase in range(4)] == [0, 1, 1, 0]
    assert [site_column(phase, 1, 3) for phase in range(4)] == [7, 6, 6, 7]
    frame = [[0] * 16 for _ in range(12)]
    planes = [correct_site(frame, replace(STRONG, width=16, height=12, cfa_phase=phase), site_column(phase, 0, 0), 0)
              ["plane"] for phase in range(4)]
    assert planes == [0, 0, 1, 1], planes
    assert [mirror(k, 16) for k in (-4, -1, 0, 15, 16, 19)] == [4, 1, 0, 15, 14, 11]


CHECKS = [
    check_zero_coefficients,
    check_bypass,
    check_constant_image,
    check_green_kept,
    check_fade,
    check_classes,
    check_clamp,
    check_displacement,
    check_extreme_widths,
    check_sites_and_mirror,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"PASS {check.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {check.__name__}: {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
