import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{$')
VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);$')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\)\s*\{$")


class EarlyError(Exception):
    pass


def read_arrivals(path):
    """{port: (late rise, early rise, late fall, early fall)} in the view's time unit."""
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            raise EarlyError(f"{path}:{number}: expected a port and four arrivals, found '{line}'")
        try:
            arrivals[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise EarlyError(f"{path}:{number}: cannot read the arrivals in '{line}'")
    if not arrivals:
        raise EarlyError(f"{path} names no output")
    return arrivals


def group_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    raise EarlyError(f"the group at line {start + 1} is not closed")


def add_early_arcs(lines, arrivals):
    out = []
    done = set()
    pin = None
    number = 0
    while number < len(lines):
        line = lines[number]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if not re.match(r"^\s*timing\(\)\s*\{$", line):
            out.append(line)
            number += 1
            continue

        end = group_end(lines, number)
        group = lines[number:end + 1]
        out += group
        number = end + 1
        if not any(re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", text) for text in group):
            continue
        if pin not in arrivals:
            raise EarlyError(f"no arrivals for the clocked output {pin}")
        if pin in done:
            raise EarlyError(f"{pin} has more than one clock-to-output arc already")
        late_rise, early_rise, late_fall, early_fall = arrivals[pin]
        shifts = {"cell_rise": late_rise - early_rise, "cell_fall": late_fall - early_fall}
        if min(shifts.values()) < 0:
            raise EarlyError(f"{pin}: an early arrival is later than the late one {arrivals[pin]}")

        # The copy keeps the transition tables, so only the delays move. OpenSTA takes every arc with the same
        # pins, role and conditions from the first one it reads, so the copy carries an sdf_cond of its own. The
        # view is never annotated from SDF.
        table = None
        shifted = 0
        for text in group:
            if re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", text):
                out.append(text)
                text = re.sub(r"timing_type\s*:\s*rising_edge", 'sdf_cond : "early"', text)
            match = TABLE.match(text)
            if match:
                table = match.group(1)
            match = VALUES.match(text)
            if match and table in shifts:
                values = [float(value) - shifts[table] for value in match.group(2).split(",")]
                text = f'{match.group(1)}values("{",".join(f"{value:.5f}" for value in values)}");'
                shifted += 1
                table = None
            out.append(text)
        if shifted != 2:
            raise EarlyError(f"{pin}: the clock-to-output arc has {shifted} delay tables, expected two")
        done.add(pin)

    missing = sorted(set(arrivals) - done)
    if missing:
        raise EarlyError(f"{len(missing)} outputs with arrivals have no clock-to-output arc, e.g. {missing[0]}")
    return out, len(done)


def main():
    parser = argparse.ArgumentParser(description="Add to each clock-to-output arc of a timing view a second arc "
                                     "for the earliest path, from the output's late and early arrivals.")
    parser.add_argument("--arrivals", required=True, help="lines of port, late and early rise, late and early fall")
    parser.add_argument("--out", required=True)
    parser.add_argument("view")
    arguments = parser.parse_args()
    try:
        lines = Path(arguments.view).read_text().splitlines()
        out, arcs = add_early_arcs(lines, read_arrivals(arguments.arrivals))
    except (EarlyError, OSError) as reason:
        print(f"early_arcs: {reason}", file=sys.stderr)
        return 1
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"early_arcs: {arcs} early clock-to-output arcs written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
