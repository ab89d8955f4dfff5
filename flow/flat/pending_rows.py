#!/usr/bin/env python3
"""Refresh the figures of the crosstalk bound's pending rows from the failing ends of a run.

Each row crosstalk_KEY_CHECK keeps its text but for the clause "best -X ps at N ends, worst at END, in the layout of
this commit", which is written again from the run. Exit status 0 when every class that misses has a row and every row
has a miss, 1 otherwise (each is listed), 2 when an input can't be read or a row has no figure clause to refresh.
"""
import argparse
import re
import sys
from pathlib import Path

PREFIX = "crosstalk_"
CLAUSE = re.compile(r"best [-+]?[\d,]+(\.\d+)? ps at [\d,]+ ends?, worst at (\S+?), in the layout of this commit")
COLUMNS = ["session", "check", "pending_key", "slack", "end", "start"]


class RowError(Exception):
    pass


def read_ends(path):
    """Worst slack, its end and the set of ends for every pending key of the run."""
    if not path.is_file():
        raise RowError(f"no {path}")
    text = path.read_text()
    lines = text.splitlines()
    if not text.endswith("\n") or not lines or lines[0].split("\t") != COLUMNS:
        raise RowError(f"{path}: not a table of failing ends ({' '.join(COLUMNS)})")
    keys = {}
    unclassed = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise RowError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        session, check, key, slack, end, start = fields
        try:
            slack = float(slack)
        except ValueError:
            raise RowError(f"{path}:{number}: '{slack}' is no slack")
        if key == "none":
            unclassed.append(f"{check} {session} {slack:.2f} ps, {start} -> {end}")
            continue
        entry = keys.setdefault(key, {"ends": set(), "worst": None})
        entry["ends"].add(end)
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, end)
    return keys, unclassed


def clause(entry):
    slack, end = entry["worst"]
    count = len(entry["ends"])
    return f"best {slack:.2f} ps at {count} end{'' if count == 1 else 's'}, worst at {end}, in the layout of this commit"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ends", required=True, help="failing_ends.tsv of a run of the bound")
    parser.add_argument("--pending", required=True, help="the pending file")
    parser.add_argument("--write", action="store_true", help="rewrites the pending file with the refreshed rows")
    arguments = parser.parse_args()
    pending = Path(arguments.pending)

    try:
        keys, unclassed = read_ends(Path(arguments.ends))
        if not pending.is_file():
            raise RowError(f"no {pending}")
        lines = pending.read_text().splitlines(keepends=True)
        rows = {}
        for index, line in enumerate(lines):
            fields = line.split(None, 1)
            if fields and fields[0].startswith(PREFIX):
                if fields[0] in rows:
                    raise RowError(f"{pending}: a second row {fields[0]}")
                rows[fields[0]] = index
        refreshed = []
        stale = []
        for key, index in rows.items():
            if key not in keys:
                stale.append(key)
                continue
            if len(CLAUSE.findall(lines[index])) != 1:
                raise RowError(f"{pending}: row {key} has no single figure clause to refresh")
            lines[index] = CLAUSE.sub(clause(keys[key]), lines[index])
            refreshed.append(lines[index].rstrip("\n"))
    except (RowError, OSError) as error:
        print(f"pending rows: {error}", file=sys.stderr)
        return 2

    print("\n".join(refreshed))
    missing = sorted(set(keys) - set(rows))
    for key in missing:
        print(f"MISSING ROW {key}: {clause(keys[key])}")
    for key in stale:
        print(f"NO MISS {key}: the row stands for a class under which nothing fails")
    for line in unclassed:
        print(f"NO CLASS {line}")
    if arguments.write:
        pending.write_text("".join(lines))
    print(f"pending rows: {len(refreshed)} refreshed, {len(missing)} classes miss without a row, "
          f"{len(stale)} rows without a miss, {len(unclassed)} ends without a class")
    return 1 if missing or stale or unclassed else 0


if __name__ == "__main__":
    sys.exit(main())
