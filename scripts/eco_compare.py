#!/usr/bin/env python3
"""Compare the routed top of the ECO with the release it started from:
cells added, removed, resized and moved, nets rerouted and wire length, from
the two DEF files, and the slack of the endpoints whose cone the patch did
not change, from the two endpoint lists."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def wire_length(routing):
    """Length of the routed segments in DEF units, vias counted as zero."""
    total = 0
    for segment in re.split(r"\bNEW\b", routing):
        last = None
        for x, y in POINT.findall(segment):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def read_def(path):
    cells = {}
    nets = {}
    units = None
    section = None
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
                body = []
                for inner in lines:
                    if inner.startswith("END " + section):
                        break
                    body.append(inner.strip())
                for statement in statements(body):
                    if not statement.startswith("- "):
                        continue
                    if section == "COMPONENTS":
                        parts = statement.split()
                        found = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", statement)
                        cells[parts[1]] = (parts[2], found.groups() if found else None)
                    else:
                        name = statement.split()[1]
                        head, _, routing = statement.partition("+ ROUTED")
                        pins = frozenset(POINT.findall(head.split("+")[0]))
                        nets[name] = (pins, routing.strip(), wire_length(routing))
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    return units, cells, nets


def base_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance.replace("\\", ""))


def read_slack(path):
    slack = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 4 or words[0] not in ("slow", "fast") or words[1] not in ("max", "min"):
                raise SystemExit(f"{path}:{number}: not an endpoint line: {line.strip()}")
            slack[(words[0], words[1], words[2])] = float(words[3])
    if not slack:
        raise SystemExit(f"{path}: no endpoints")
    return slack


def read_changed(path):
    """Registers that the patch added, removed or gave a new cone, and
    macro pins and output ports with a new cone."""
    changed = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 2 and words[0] in ("added", "removed", "replaced", "changed"):
                changed.add(words[1])
            elif len(words) == 3 and words[0] == "changed":
                changed.add(f"{words[1]}/{words[2]}")
    return changed


def compare_slack(before_path, after_path, changes_path, noise, near):
    before = read_slack(before_path)
    after = read_slack(after_path)
    changed = read_changed(changes_path)

    def unchanged(key):
        owner = key[2].rpartition("/")[0]
        return key[2] not in changed and (not owner or base_name(owner) not in changed)

    def scan(key):
        return key[2].rpartition("/")[2] in ("SE", "SI")

    print()
    print(f"endpoints whose cone the patch did not change, slack in ps before and after, and of those within "
          f"{near:.0f} ps of failing before, how many lost more than {noise:.0f} ps:")
    for corner in ("slow", "fast"):
        for side, label in (("max", "setup"), ("min", "hold")):
            for kind, wanted in (("data", False), ("scan", True)):
                keys = [key for key in before if key[:2] == (corner, side) and unchanged(key)
                        and key in after and scan(key) == wanted]
                if not keys:
                    continue
                worst_before = min(before[key] for key in keys)
                worst_after = min(after[key] for key in keys)
                changes = sorted(after[key] - before[key] for key in keys)
                close = [key for key in keys if before[key] < near]
                lost = [key for key in close if after[key] < before[key] - noise]
                line = (f"  {corner} {label}, {kind} pins: {len(keys)}, worst {worst_before:.1f} and {worst_after:.1f}, "
                        f"median change {changes[len(changes) // 2]:+.1f}; {len(lost)} of {len(close)}")
                if lost:
                    most = max(lost, key=lambda key: before[key] - after[key])
                    line += f", the most {before[most] - after[most]:.1f} at {most[2]}"
                print(line)
    missing = [key for key in before if unchanged(key) and key not in after]
    print(f"  endpoints timed before and not after: {len(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--top", type=int, default=15, help="how many grown nets to list")
    parser.add_argument("--slack", nargs=2, metavar=("BEFORE", "AFTER"), help="endpoint slack lists")
    parser.add_argument("--changes", help="the patch writer's report, with the changed registers")
    parser.add_argument("--noise", type=float, default=5.0, help="slack change in ps counted as noise")
    parser.add_argument("--near", type=float, default=100.0, help="slack in ps below which an endpoint counts as near")
    options = parser.parse_args()

    units, old_cells, old_nets = read_def(options.before)
    after_units, new_cells, new_nets = read_def(options.after)
    if units != after_units:
        raise SystemExit("the two DEF files use different units")
    if not old_cells or not old_nets or not new_cells or not new_nets:
        raise SystemExit("a DEF file has no components or no nets")

    filler = re.compile(r"^(FILLER|TAPCELL|DECAP)")
    kept = [name for name in old_cells if name in new_cells
            and not filler.match(old_cells[name][0]) and not filler.match(new_cells[name][0])]
    added = [name for name in new_cells if name not in old_cells and not filler.match(new_cells[name][0])]
    removed = [name for name in old_cells if name not in new_cells and not filler.match(old_cells[name][0])]
    resized = [name for name in kept if old_cells[name][0] != new_cells[name][0]]
    moved = [name for name in kept if old_cells[name][0] == new_cells[name][0]
             and old_cells[name][1] != new_cells[name][1] and not filler.match(old_cells[name][0])]

    common = [name for name in new_nets if name in old_nets]
    rerouted = [name for name in common if old_nets[name][1] != new_nets[name][1]]
    repinned = [name for name in rerouted if old_nets[name][0] != new_nets[name][0]]
    new_only = [name for name in new_nets if name not in old_nets]
    old_only = [name for name in old_nets if name not in new_nets]

    def microns(value):
        return value / units

    old_total = sum(net[2] for net in old_nets.values())
    new_total = sum(net[2] for net in new_nets.values())
    unchanged_pins = [name for name in rerouted if name not in repinned]
    print(f"cells added: {len(added)}")
    print(f"cells removed: {len(removed)}")
    print(f"cells resized: {len(resized)}")
    print(f"cells moved: {len(moved)}")
    print(f"nets added: {len(new_only)}")
    print(f"nets removed: {len(old_only)}")
    print(f"nets rerouted: {len(rerouted)}, of which {len(repinned)} with pins that changed or moved")
    print(f"wire length before: {microns(old_total):.0f} um")
    print(f"wire length after: {microns(new_total):.0f} um")
    print(f"  on added nets: {microns(sum(new_nets[n][2] for n in new_only)):.0f} um")
    print(f"  on removed nets: {microns(sum(old_nets[n][2] for n in old_only)):.0f} um")
    print(f"  change on nets with changed pins: "
          f"{microns(sum(new_nets[n][2] - old_nets[n][2] for n in repinned)):+.0f} um")
    print(f"  change on rerouted nets with the same pins: "
          f"{microns(sum(new_nets[n][2] - old_nets[n][2] for n in unchanged_pins)):+.0f} um")
    if options.slack:
        if not options.changes:
            parser.error("--slack needs --changes")
        compare_slack(*options.slack, options.changes, options.noise, options.near)
    grown = sorted(rerouted, key=lambda n: new_nets[n][2] - old_nets[n][2], reverse=True)[:options.top]
    print()
    print("most grown nets (um before, after, pins changed):")
    for name in grown:
        print(f"  {name} {microns(old_nets[name][2]):.1f} {microns(new_nets[name][2]):.1f} "
              f"{'yes' if name in repinned else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
