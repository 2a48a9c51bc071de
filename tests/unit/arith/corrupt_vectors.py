import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["displace", "interp"])
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()

    # flip the low bit of the expected result on the first site line
    for index, line in enumerate(lines):
        fields = line.split()
        if arguments.unit == "interp" or fields[0] == "1":
            width = len(fields[-1])
            fields[-1] = format(int(fields[-1], 16) ^ 1, "0{}x".format(width))
            lines[index] = " ".join(fields)
            print("corrupted line {}: {}".format(index + 1, lines[index][-40:]))
            break
    else:
        raise SystemExit("no site line in " + arguments.source)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
