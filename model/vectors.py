import argparse
import sys
from dataclasses import replace

from model.cac_model import Settings, correct_frame, correct_site, pack_beats, site_column, unpack_beats

ADDRESS_CTRL = 0x04
CTRL_ENABLE = 0x1
CTRL_BYPASS = 0x2
CTRL_COMMIT = 0x4

# staged registers: address, field, width in bits
STAGED_REGISTERS = (
    (0x0C, "width", 12),
    (0x10, "height", 13),
    (0x14, "cfa_phase", 2),
    (0x18, "stripe_offset", 13),
    (0x1C, "center_x", 14),
    (0x20, "center_y", 13),
    (0x24, "coef_red", 32),
    (0x28, "coef_blue", 32),
)


def register_writes(frame_index, settings):
    writes = []
    for address, field, _ in STAGED_REGISTERS:
        writes.append((frame_index, address, getattr(settings, field)))
    control = CTRL_ENABLE | CTRL_COMMIT | (CTRL_BYPASS if settings.bypass else 0)
    writes.append((frame_index, ADDRESS_CTRL, control))
    return writes


def settings_per_frame(writes, frame_count):
    staged = Settings()
    active = None
    result = []
    for frame_index in range(frame_count):
        commit = False
        for index, address, data in writes:
            if index != frame_index:
                continue
            if address == ADDRESS_CTRL:
                staged = replace(staged, bypass=1 if data & CTRL_BYPASS else 0)
                commit = commit or bool(data & CTRL_COMMIT)
                continue
            for register, field, bits in STAGED_REGISTERS:
                if register == address:
                    staged = replace(staged, **{field: data & ((1 << bits) - 1)})
                    break
            else:
                raise ValueError(f"write to unexpected address {address:#04x}")
        if commit or active is None:
            active = replace(staged)
        result.append(active)
    return result


# file writing

def write_config(path, banner, writes):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"# {banner}\n")
        for frame_index, address, data in writes:
            handle.write(f"{frame_index:x} {address:02x} {data:08x}\n")


def write_beats(path, banner, frames):
    with open(path, "w", newline="\n") as handle:
        handle.write(f"# {banner}\n")
        for frame_index, frame in enumerate(frames):
            handle.write(f"# frame {frame_index} {len(frame[0])} {len(frame)}\n")
            for beat in pack_beats(frame):
                handle.write(f"{beat:08x}\n")


# file reading

def read_config(path):
    writes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected FRAME ADDR DATA")
            writes.append(tuple(int(field, 16) for field in fields))
    return writes


def read_beats(path):
    frames = []
    header = None
    beats = []

    def close():
        if header is not None:
            frames.append(unpack_beats(beats, header[1], header[2]))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("# frame"):
                close()
                header = tuple(int(field) for field in line.split()[2:])
                if len(header) != 3 or header[0] != len(frames):
                    raise ValueError(f"{path}:{number}: bad frame line")
                beats = []
            elif line.startswith("#") or not line:
                continue
            elif header is None:
                raise ValueError(f"{path}:{number}: beat before the first frame line")
            else:
                beats.append(int(line, 16))
    close()
    return frames


def run_case(prefix):
    writes = read_config(prefix + ".cfg")
    inputs = read_beats(prefix + ".in.hex")
    settings = settings_per_frame(writes, len(inputs))
    outputs = []
    for frame, frame_settings in zip(inputs, settings):
        output, _ = correct_frame(frame, frame_settings)
        outputs.append(output)
    return settings, inputs, outputs


# debug dump of one output beat

def main(argv=None):
    parser = argparse.ArgumentParser(description="recompute a case and print the intermediates of one beat")
    parser.add_argument("case", help="path of the case without extension, such as tests/cases/small")
    parser.add_argument("--frame", type=int, default=0)
    parser.add_argument("--row", type=int, default=0)
    parser.add_argument("--beat", type=int, default=0)
    parser.add_argument("--compare", action="store_true", help="also compare the whole case with its .out.hex")
    arguments = parser.parse_args(argv)

    writes = read_config(arguments.case + ".cfg")
    inputs = read_beats(arguments.case + ".in.hex")
    settings = settings_per_frame(writes, len(inputs))[arguments.frame]
    frame = inputs[arguments.frame]
    x = site_column(settings.cfa_phase, arguments.row, arguments.beat)
    print(settings)
    record = correct_site(frame, settings, x, arguments.row)
    for key, value in record.items():
        print(f"{key:6} {value}")

    if arguments.compare:
        _, _, outputs = run_case(arguments.case)
        expected = read_beats(arguments.case + ".out.hex")
        if expected != outputs:
            print("MISMATCH between the model and " + arguments.case + ".out.hex")
            return 1
        print("model agrees with " + arguments.case + ".out.hex")
    return 0


if __name__ == "__main__":
    sys.exit(main())
