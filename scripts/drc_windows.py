#!/usr/bin/env python3

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SAMPLE_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
WINDOW_FILE = re.compile(r"^window(\d+)\.gds$")


class ReportError(Exception):
    pass


# WINDOW PLACEMENT
# A window's GDS holds the whole die's boundary, and every shape that touches the
# window is kept whole, so long stripes reach far outside it. Each layer whose
# extent fits in about one window votes for the window under its centre, weighted
# by the area of that extent, and the vote must be clear. Over a macro or a bank
# only the routing layers fill the window, and the cells just past its edge would
# outvote them by count.
def place_window(path, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReportError(f"{path}: {len(tops)} top cells")
    cell = tops[0]
    votes = collections.Counter()
    for layer in layout.layer_indexes():
        box = cell.dbbox_per_layer(layer)
        if box.empty() or box.width() > 1.25 * pitch_x or box.height() > 1.25 * pitch_y:
            continue
        column = int(box.center().x // pitch_x)
        row = int(box.center().y // pitch_y)
        votes[(column, row)] += box.area()
    total = sum(votes.values())
    if not total:
        raise ReportError(f"{path}: no layer confined to one window")
    (column, row), count = votes.most_common(1)[0]
    if count < 0.6 * total or not (0 <= column < columns and 0 <= row < rows):
        raise ReportError(f"{path}: no clear window ({100 * count / total:.0f}% of the vote for column {column}, row {row})")
    return column, row


def die_grid(path, windows):
    layout = db.Layout()
    layout.read(str(path))
    die = layout.top_cells()[0].dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    if columns * rows != windows:
        raise ReportError(f"{path}: a die of {die.width()} x {die.height()} um gives {columns} x {rows} windows, "
                          f"the report says {windows}")
    return columns, rows, die.width() / columns, die.height() / rows


# REPORT
def read_draw(seed, folder):
    report_file = folder / "report.json"
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"{report_file}: {error}")
    level = report.get("name")
    drc = report.get("checks", {}).get("drc")
    if not level or drc is None:
        raise ReportError(f"{report_file}: no DRC check")
    samples = [SAMPLE_NOTE.search(note) for note in drc.get("notes", [])]
    samples = [match for match in samples if match]
    if len(samples) != 1:
        raise ReportError(f"{report_file}: no note of the windows the deck ran on")
    checked, windows = int(samples[0].group(1)), int(samples[0].group(2))
    figures = drc.get("figures", {})
    try:
        violations = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise ReportError(f"{report_file}: no DRC violation count")
    databases = [digest for path, digest in report.get("inputs", {}).items()
                 if path.endswith(".gds") and f"/{level}/" in f"/{path}"]
    if len(databases) != 1:
        raise ReportError(f"{report_file}: {len(databases)} GDS inputs of {level}")

    files = sorted((int(match.group(1)), path) for path in (folder / "drc").glob("window*.gds")
                   if (match := WINDOW_FILE.match(path.name)))
    if len(files) != checked:
        raise ReportError(f"{report_file}: the deck ran on {checked} windows, {folder / 'drc'} holds {len(files)}")
    if [number for number, _ in files] != list(range(checked)):
        raise ReportError(f"{folder / 'drc'}: the windows are not numbered 0 to {checked - 1}")
    columns, rows, pitch_x, pitch_y = die_grid(files[0][1], windows)
    placed = [place_window(path, columns, rows, pitch_x, pitch_y) for _, path in files]
    if len(set(placed)) != len(placed):
        raise ReportError(f"{folder / 'drc'}: {len(placed) - len(set(placed))} windows placed twice")
    return {
        "level": level, "folder": folder, "seed": seed, "database": databases[0][:8],
        "windows": windows, "columns": columns, "rows": rows, "pitch": (pitch_x, pitch_y),
        "placed": set(placed), "violations": violations, "stock": stock,
    }


# OUTPUT
def table(draws):
    header = ["level", "GDS (sha256)", "draw", "seed", "windows checked", "violations", "stock markers"]
    body = []
    groups = collections.OrderedDict()
    for draw in draws:
        groups.setdefault((draw["level"], draw["database"]), []).append(draw)
    for (level, database), group in groups.items():
        for draw in group:
            body.append([level, database, draw["folder"].name, draw["seed"],
                         f"{len(draw['placed'])} of {draw['windows']}", str(draw["violations"]), str(draw["stock"])])
        union = set().union(*(draw["placed"] for draw in group))
        body.append([level, database, f"union of {len(group)} draw{'s' if len(group) > 1 else ''}", "",
                     f"{len(union)} of {group[0]['windows']}", str(sum(draw["violations"] for draw in group)), ""])
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return groups, "\n".join(lines) + "\n"


# The map is drawn with the die's top row first. Each window shows the number of
# draws that checked it, and a dot where none did.
def window_map(level, database, group):
    columns, rows = group[0]["columns"], group[0]["rows"]
    counts = collections.Counter(window for draw in group for window in draw["placed"])
    pitch_x, pitch_y = group[0]["pitch"]
    lines = [f"{level}, GDS {database}: {columns} x {rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um, "
             f"{len(counts)} checked over {len(group)} draw{'s' if len(group) > 1 else ''}"]
    for row in reversed(range(rows)):
        lines.append("".join(str(min(counts[(column, row)], 9)) if counts[(column, row)] else "."
                             for column in range(columns)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Windows checked by the sign-off DRC draws, by level.")
    parser.add_argument("draws", nargs="+", metavar="SEED:FOLDER",
                        help="seed of the draw (default for a run without --seed) and its sign-off output folder")
    parser.add_argument("--windows", type=Path, help="writes every draw's windows as level, GDS, draw, column, row")
    parser.add_argument("--map", type=Path, help="writes a map of the windows checked over the draws")
    arguments = parser.parse_args()

    draws = []
    try:
        for text in arguments.draws:
            seed, separator, folder = text.partition(":")
            if not separator or not (seed == "default" or seed.isdigit()):
                raise ReportError(f"{text}: give SEED:FOLDER, with SEED a number or default")
            draws.append(read_draw(seed, Path(folder)))
    except ReportError as error:
        sys.exit(f"drc_windows: {error}")

    groups, text = table(draws)
    sys.stdout.write(text)
    if arguments.windows:
        with arguments.windows.open("w") as out:
            out.write("level\tgds\tdraw\tseed\tcolumn\trow\n")
            for draw in draws:
                for column, row in sorted(draw["placed"], key=lambda window: (window[1], window[0])):
                    out.write(f"{draw['level']}\t{draw['database']}\t{draw['folder']}\t{draw['seed']}\t{column}\t{row}\n")
    if arguments.map:
        arguments.map.write_text("\n".join(window_map(level, database, group)
                                           for (level, database), group in groups.items()))


if __name__ == "__main__":
    main()
