"""Summary of the timing probe's tables (scripts/timing_probe.tcl) for the run records.

Clock arrival at the registers by unit, the failing setup paths by the unit of their endpoint with the share of clock
skew and of stages that drive over 80 fF, and the ratio of extracted to estimated wire capacitance by size of net.
An analysis, not a check: it fails only on a missing or malformed table.
"""
import argparse
import collections
import statistics
import sys


def read_table(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def unit(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name.split("/")[0] else "(top)"


def percentile(values, share):
    values = sorted(values)
    return values[int(share * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stem", help="PROBE_OUT of the probe run")
    args = parser.parse_args()

    clocks = read_table(args.stem + ".clock.tsv")
    flops = [row for row in clocks if "dfrb" in row["cell"]]
    arrivals = [float(row["arrival_ns"]) for row in flops]
    print(f"Register clock arrival, slow corner: {len(flops)} registers, 1st to 99th percentile "
          f"{percentile(arrivals, 0.01):.2f} to {percentile(arrivals, 0.99):.2f} ns, mean {statistics.mean(arrivals):.2f}")
    by_unit = collections.defaultdict(list)
    for row in flops:
        by_unit[unit(row["pin"])].append(float(row["arrival_ns"]))
    print(f"{'unit':<20} {'registers':>9} {'min':>6} {'mean':>6} {'max':>6}")
    for name, values in sorted(by_unit.items(), key=lambda item: statistics.mean(item[1])):
        print(f"{name:<20} {len(values):>9} {min(values):>6.2f} {statistics.mean(values):>6.2f} {max(values):>6.2f}")

    paths = read_table(args.stem + ".paths.tsv")
    print(f"\nFailing setup endpoints: {len(paths)}")
    if paths[0]["endpoint"]:
        skewed = sum(1 for row in paths if float(row["slack_ns"]) + float(row["skew_ns"]) >= 0)
        print(f"endpoints that would meet setup with no clock skew: {skewed}")
        by_unit = collections.defaultdict(list)
        for row in paths:
            by_unit[unit(row["endpoint"])].append(row)
        print(f"{'endpoint unit':<20} {'ends':>5} {'worst':>7} {'skew':>6} {'data':>6} {'>80fF':>6}")
        for name, rows in sorted(by_unit.items(), key=lambda item: -len(item[1])):
            data = statistics.mean(float(row["data_ns"]) for row in rows)
            heavy = statistics.mean(float(row["heavy_ns"]) for row in rows)
            print(f"{name:<20} {len(rows):>5} {min(float(row['slack_ns']) for row in rows):>7.2f} "
                  f"{statistics.mean(float(row['skew_ns']) for row in rows):>6.2f} {data:>6.2f} "
                  f"{100 * heavy / data:>5.0f}%")
        print("(skew: the tool's clock skew of each worst path, mean; data: launch clock pin to endpoint, mean;"
              " >80fF: share of data delay in stages driving over 80 fF)")

    caps = read_table(args.stem + ".caps.tsv")
    pairs = [(float(row["estimated_fF"]), float(row["extracted_fF"])) for row in caps if row["extracted_fF"]]
    if pairs:
        print(f"\nWire capacitance, extracted against placement estimate ({len(pairs)} nets, every 20th):")
        print(f"{'estimate fF':<12} {'nets':>5} {'sum ratio':>9} {'median':>7} {'90th':>6}")
        for low, high in ((0, 5), (5, 10), (10, 20), (20, 40), (40, 80), (80, 160), (160, float("inf"))):
            chosen = [(est, ext) for est, ext in pairs if low <= est < high and est > 0]
            if not chosen:
                continue
            ratios = [ext / est for est, ext in chosen]
            print(f"{f'{low}-{high}':<12} {len(chosen):>5} "
                  f"{sum(ext for _, ext in chosen) / sum(est for est, _ in chosen):>9.2f} "
                  f"{statistics.median(ratios):>7.2f} {percentile(ratios, 0.9):>6.2f}")


if __name__ == "__main__":
    main()
