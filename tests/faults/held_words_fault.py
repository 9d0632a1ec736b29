import sys

# The functional constraints without the held address's own bound, so that it has the one core period of the other
# crossing words.
source, target = sys.argv[1:3]
with open(source) as handle:
    lines = handle.readlines()
kept = [line for line in lines if not (line.startswith("set_max_delay") and "$held_address" in line)]
if len(kept) != len(lines) - 1:
    sys.exit(f"expected one bound on the held address in {source}, found {len(lines) - len(kept)}")
with open(target, "w") as handle:
    handle.writelines(kept)
