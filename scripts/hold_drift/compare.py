"""Hold slack drift from the flow's placement estimate to the extraction.

Reads two tables of slacks.tcl (pin, hold slack in ps) of one database and
prints how far each endpoint's slack moved (extracted minus estimated):
over every endpoint, and over the endpoints that the hold repair works on
(estimated slack under NEAR ps). Exits 1 when a table is missing, has an
unparsed line, or the two share no endpoint.

    python3 compare.py estimate.tsv extracted.tsv [NEAR]
"""
import math
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
            table[fields[0]] = float(fields[1])
    if not table:
        raise ValueError(f"{path}: no endpoint")
    return table


def quantile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.floor(share * (len(ordered) - 1))))
    return ordered[index]


def describe(label, drifts):
    if not drifts:
        print(f"{label}: no endpoint")
        return
    print(f"{label}: {len(drifts)} endpoints, drift (extracted - estimate) in ps:")
    print("  min {:.1f}  0.1% {:.1f}  1% {:.1f}  5% {:.1f}  median {:.1f}  95% {:.1f}  max {:.1f}".format(
        min(drifts), quantile(drifts, 0.001), quantile(drifts, 0.01), quantile(drifts, 0.05),
        quantile(drifts, 0.5), quantile(drifts, 0.95), max(drifts)))


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    near = float(sys.argv[3]) if len(sys.argv) == 4 else 40.0
    try:
        estimate = read(sys.argv[1])
        extracted = read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"HOLD DRIFT FAIL: {error}")
        return 1
    shared = sorted(set(estimate) & set(extracted))
    if not shared:
        print("HOLD DRIFT FAIL: the tables share no endpoint")
        return 1
    print(f"endpoints: {len(estimate)} estimated, {len(extracted)} extracted, {len(shared)} in both")
    describe("all", [extracted[pin] - estimate[pin] for pin in shared])
    close = [pin for pin in shared if estimate[pin] < near]
    describe(f"estimated slack under {near:.0f} ps", [extracted[pin] - estimate[pin] for pin in close])
    for kind in ("/SI", "/D"):
        subset = [pin for pin in close if pin.endswith(kind)]
        describe(f"  of them {kind[1:]} pins", [extracted[pin] - estimate[pin] for pin in subset])
    rest = [pin for pin in close if not pin.endswith("/SI") and not pin.endswith("/D")]
    describe("  of them other pins", [extracted[pin] - estimate[pin] for pin in rest])
    worst = sorted(close, key=lambda pin: extracted[pin] - estimate[pin])[:10]
    print("largest drops:")
    for pin in worst:
        print(f"  {pin}  estimate {estimate[pin]:.1f}  extracted {extracted[pin]:.1f}")
    print(f"worst extracted slack {min(extracted.values()):.1f} ps, worst estimate {min(estimate.values()):.1f} ps")
    print("HOLD DRIFT DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
