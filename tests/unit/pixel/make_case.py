"""Writes input and expected output beats of a pixel path case from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.cac_model import Settings, correct_frame, pack_beats  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="output path without extension")
    parser.add_argument("--width", type=int, default=128)
    parser.add_argument("--heights", default="16")
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--phase", type=int, default=0)
    parser.add_argument("--stripe-offset", type=int, default=0)
    parser.add_argument("--center-x", type=int, default=960)
    parser.add_argument("--center-y", type=int, default=540)
    parser.add_argument("--coef-red", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--coef-blue", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--range-x16", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    heights = [int(text) for text in arguments.heights.split(",")]
    shifts = {}
    with open(arguments.prefix + ".in.hex", "w") as inputs, open(arguments.prefix + ".expect.hex", "w") as expected:
        for index in range(arguments.frames):
            settings = Settings(
                width=arguments.width,
                height=heights[index % len(heights)],
                cfa_phase=arguments.phase,
                stripe_offset=arguments.stripe_offset,
                center_x=arguments.center_x,
                center_y=arguments.center_y,
                coef_red=arguments.coef_red & 0xFFFFFFFF,
                coef_blue=arguments.coef_blue & 0xFFFFFFFF,
            )
            frame = [[generator.randrange(65536) for _ in range(settings.width)] for _ in range(settings.height)]
            output, records = correct_frame(frame, settings, arguments.range_x16)
            for record in records:
                key = (record["ix"], record["iy"])
                shifts[key] = shifts.get(key, 0) + 1
            inputs.writelines(f"{beat:08x}\n" for beat in pack_beats(frame))
            expected.writelines(f"{beat:08x}\n" for beat in pack_beats(output))
    print("integer shifts (ix, iy): sites", dict(sorted(shifts.items())))


if __name__ == "__main__":
    main()
