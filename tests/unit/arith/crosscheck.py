import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import cac_model  # noqa: E402


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def displace_lines(lines, range_x16):
    settings = [None, None]
    sites = 0
    differences = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if fields[0] == "0" and len(fields) == 8:
            bank = int(fields[1])
            settings[bank] = cac_model.Settings(
                stripe_offset=int(fields[2], 16), center_x=int(fields[3], 16),
                center_y=int(fields[4], 16), coef_red=int(fields[5], 16),
                coef_blue=int(fields[6], 16), bypass=int(fields[7]))
        elif fields[0] == "1" and len(fields) == 9:
            x, y = int(fields[1], 16), int(fields[2], 16)
            plane, bank = int(fields[3]), int(fields[4])
            expected = (signed(int(fields[5], 16), 3), signed(int(fields[6], 16), 3),
                        signed(int(fields[7], 16), 4), signed(int(fields[8], 16), 4))
            if settings[bank] is None:
                raise SystemExit(f"line {number}: site before any setting of bank {bank}")
            shift = cac_model.displace(settings[bank], x, y, plane, range_x16)
            result = (shift["ix"], shift["iy"], shift["fx"], shift["fy"])
            sites += 1
            if result != expected:
                differences += 1
                if differences <= 10:
                    print(f"line {number}: unit vector {expected}, reference model {result}")
        else:
            raise SystemExit(f"line {number}: cannot parse {line.strip()!r}")
    return sites, differences


def interp_lines(lines):
    sites = 0
    differences = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"line {number}: cannot parse {line.strip()!r}")
        neighborhood = int(fields[0], 16)
        ix_odd, iy_odd = int(fields[1]), int(fields[2])
        fx, fy = signed(int(fields[3], 16), 4), signed(int(fields[4], 16), 4)
        expected = int(fields[5], 16)
        block = [[(neighborhood >> (16 * (j * 5 + i))) & 0xFFFF for i in range(5)] for j in range(5)]
        result = cac_model.interpolate(block, ix_odd, iy_odd, fx, fy)["out"]
        sites += 1
        if result != expected:
            differences += 1
            if differences <= 10:
                print(f"line {number}: unit vector {expected}, reference model {result}")
    return sites, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["displace", "interp"])
    parser.add_argument("vectors")
    parser.add_argument("--window-cols", type=int, default=12, choices=[10, 12, 14])
    arguments = parser.parse_args()

    with open(arguments.vectors) as handle:
        lines = [line for line in handle if line.strip()]
    if arguments.unit == "displace":
        sites, differences = displace_lines(lines, 8 * (arguments.window_cols - 8))
    else:
        sites, differences = interp_lines(lines)

    if sites == 0:
        raise SystemExit(f"FAIL {arguments.unit}: no sites in {arguments.vectors}")
    if differences:
        raise SystemExit(f"FAIL {arguments.unit}: {differences} of {sites} sites differ from the reference model")
    print(f"PASS {arguments.unit}: {sites} sites agree with the reference model")


if __name__ == "__main__":
    main()
