"""Compare the slack files of checks/grt_estimates.tcl: for each estimate, the setup and hold
slack less the extracted one, on the endpoints within 100 ps of failing once extracted.
Usage: grt_estimates.py EXTRACTED ESTIMATE..."""
import sys


def load(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}: unparsed line: {line.rstrip()}")
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    return slacks


def main(extracted_path, *paths):
    extracted = load(extracted_path)
    for path in paths:
        estimate = load(path)
        for index, name in ((0, "setup"), (1, "hold")):
            diffs = sorted(estimate[pin][index] - extracted[pin][index] for pin in extracted
                           if pin in estimate and abs(extracted[pin][index]) < 100 and abs(estimate[pin][index]) < 1e20)
            if not diffs:
                raise SystemExit(f"{path}: no {name} endpoint within 100 ps")
            count = len(diffs)
            print(f"{path} {name} endpoints {count} median {diffs[count // 2]:+.1f} "
                  f"p5 {diffs[count // 20]:+.1f} p95 {diffs[count * 19 // 20]:+.1f}")


if __name__ == "__main__":
    main(*sys.argv[1:])
