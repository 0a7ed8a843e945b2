#!/usr/bin/env python3
import fnmatch
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.01
# The resizer prints its area growth rounded to 0.1% of the design area, so each such figure is good to 0.05%.
PERCENT_BOUND = 0.0005
CLOCK_CATEGORIES = ("Clock buffer", "Clock inverter")


class GrowthError(Exception):
    pass


def fail(message):
    raise GrowthError(message)


# FILES

def read(build, relative):
    path = os.path.join(build, relative)
    if not os.path.isfile(path):
        fail(f"{relative} is missing")
    with open(path, errors="replace") as file:
        return file.read()


def exists(build, relative):
    return os.path.isfile(os.path.join(build, relative))


def single(pattern, text, source, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        fail(f"{source}: no line matches {pattern!r}")
    return match


# FLOW SETTINGS
# Cell names that no log line gives (ABC's buffers, scan twins, tie, tap and diode cells) come from the
# level's own flow settings.

def tcl_settings(path):
    with open(path) as file:
        text = file.read()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[match.group(1)] = text[position + 1:end]
        else:
            settings[match.group(1)] = text[position:text.index("\n", position)].strip()
    return settings


def flow_settings(level):
    settings = {}
    for name in (f"{level}.tcl", f"{level}_back.tcl"):
        path = os.path.join(REPOSITORY, "flow", name)
        if not os.path.isfile(path):
            fail(f"flow/{name} is missing, so the cells of level {level} are not known")
        settings.update(tcl_settings(path))
    for name in ("abc_buffer", "tie_high", "tie_low", "scan_twins", "tap_cell", "antenna_diode"):
        if name not in settings:
            fail(f"flow/{level}.tcl sets no {name}")
    return settings


# CELL SIZES

def lef_areas(build):
    log = read(build, "logs/floorplan.log")
    paths = re.findall(r"ODB-0227\] LEF file: (\S+), created \d+ library cells", log)
    if not paths:
        fail("logs/floorplan.log names no cell LEF (ODB-0227)")
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cell LEF {path}, named in logs/floorplan.log, is missing")
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and macro and macro not in areas:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def cell_area(areas, master):
    if master not in areas:
        fail(f"cell {master} is not in the LEF files of logs/floorplan.log")
    return areas[master]


# REPORTS

def cell_type_reports(text, source):
    reports = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("Cell type report:"):
            continue
        categories = {}
        for row in lines[index + 1:]:
            match = re.match(r"^\s+(\S.*?)\s+(\d+)\s+([\d.]+)\s*$", row)
            if not match:
                fail(f"{source}: cell type report line not read: {row!r}")
            categories[match.group(1)] = (int(match.group(2)), float(match.group(3)))
            if match.group(1) == "Total":
                break
        if "Total" not in categories:
            fail(f"{source}: cell type report without a Total line")
        counted = sum(count for name, (count, _) in categories.items() if name != "Total")
        if counted != categories["Total"][0]:
            fail(f"{source}: cell type report counts {counted} cells against a total of {categories['Total'][0]}")
        reports.append(categories)
    return reports


def cell_type_report(build, relative):
    reports = cell_type_reports(read(build, relative), relative)
    if not reports:
        fail(f"{relative} has no Cell type report section")
    return reports[-1]


def placed(categories):
    # Fill is left out, as in the utilization.
    fill_count, fill_area = categories.get("Fill cell", (0, 0.0))
    total_count, total_area = categories["Total"]
    return total_count - fill_count, total_area - fill_area


def yosys_stat(build, relative):
    text = read(build, relative)
    lines = text.splitlines()
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^\s+(\d+)\s+(?:\S+\s+)?cells$", line)
        if match:
            start, total = index, int(match.group(1))
    if start is None:
        fail(f"{relative} has no cell count line")
    masters = {}
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = re.match(r"^\s+(\d+)\s+(?:[-+\d.eE]+\s+)?(\S+)$", line)
        if not match:
            fail(f"{relative}: cell line not read: {line!r}")
        masters[match.group(2)] = masters.get(match.group(2), 0) + int(match.group(1))
    if sum(masters.values()) != total:
        fail(f"{relative} lists {sum(masters.values())} cells by name against a total of {total}")
    return masters


def netlist_area(masters, areas):
    return sum(count * cell_area(areas, master) for master, count in masters.items())


# LOG EVENTS
# A log is read into events in the order they happened. The resizer's tables give the cells and the area;
# the messages after each table must agree with its final row.

TABLE_KINDS = (
    ("design", ("Iteration", "Area", "Resized", "Buffers", "Nets repaired", "Remaining")),
    ("rebuffer", ("Iter", "Area", "Removed", "Inserted", "Pins")),
    ("setup", ("Iter", "Removed", "Resized", "Inserted", "Cloned", "Pin", "Area")),
    ("hold", ("Iteration", "Resized", "Buffers", "Cloned Gates", "Area")),
)

COLUMNS = {
    "design": {"Area": 1, "Resized": 2, "Buffers": 3, "Nets": 4},
    "rebuffer": {"Area": 1, "Removed": 2, "Inserted": 3},
    "setup": {"Removed": 1, "Resized": 2, "Inserted": 3, "Cloned": 4, "Area": 6},
    "hold": {"Resized": 1, "Buffers": 2, "Cloned": 3, "Area": 4},
}

MESSAGE_CHECKS = {
    "RSZ-0038": ("design", "Buffers", r"Inserted (\d+) buffers"),
    "RSZ-0040": ("setup", "Inserted", r"Inserted (\d+) buffers"),
    "RSZ-0059": ("setup", "Removed", r"Removed (\d+) buffers"),
    "RSZ-0032": ("hold", "Buffers", r"Inserted (\d+) hold buffers"),
}


def table_kind(header):
    cells = tuple(cell.strip() for cell in header.split("|"))
    for kind, expected in TABLE_KINDS:
        if cells[:len(expected)] == expected:
            return kind
    return None


def table_value(text, source, line_number):
    text = text.strip().rstrip("*")
    try:
        return float(text.rstrip("%")) if text.endswith("%") else int(text)
    except ValueError:
        fail(f"{source} line {line_number}: table value {text!r} not read")


def read_table(lines, start, kind, source):
    rows = []
    index = start + 1
    while index < len(lines) and not lines[index].startswith("---"):
        index += 1
    index += 1
    while index < len(lines) and not lines[index].startswith("---"):
        if lines[index].strip().startswith("|"):
            index += 1
            continue
        rows.append((index + 1, lines[index].split("|")))
        index += 1
    if index >= len(lines):
        fail(f"{source} line {start + 1}: table not closed (log cut short?)")
    finals = [row for row in rows if row[1][0].strip() == "final"]
    if not rows or not finals:
        fail(f"{source} line {start + 1}: {kind} table without a final row")
    columns = COLUMNS[kind]
    first_line, first = rows[0]
    final_line, final = finals[-1]
    values = {}
    for name, column in columns.items():
        if column >= len(final) or column >= len(first):
            fail(f"{source} line {final_line}: {kind} table row too short")
        values[name] = (table_value(first[column], source, first_line), table_value(final[column], source, final_line))
    return {"kind": kind, "line": start + 1, "values": values, "messages": {}}, index


def parse_log(build, relative):
    text = read(build, relative)
    lines = text.splitlines()
    events = []
    timing_driven = {"iterations": [], "area": 0.0, "created": 0, "deleted": 0, "total": None}
    in_placement = False
    last_table = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        # Placement's progress tables carry no Area column and are passed over line by line.
        kind = table_kind(line) if "|" in line and "Area" in line else None
        if "|" in line and "Area" in line and kind is None:
            fail(f"{relative} line {index + 1}: table with an Area column not read: {line.strip()!r}")
        if kind:
            table, index = read_table(lines, index, kind, relative)
            last_table[kind] = table
            if not in_placement:
                events.append(table)
            index += 1
            continue

        match = re.search(r"GPL-0100\] Timing-driven iteration (\d+)/(\d+), virtual: (\w+)", line)
        if match:
            in_placement = True
            timing_driven["iterations"].append(match.group(3) == "true")
        match = re.search(r"GPL-0107\] Timing-driven: repair_design delta area: ([-\d.]+) um", line)
        if match:
            timing_driven["area"] += float(match.group(1))
        match = re.search(r"GPL-0109\] Timing-driven: repair_design, gcells created: (\d+), deleted: (\d+)", line)
        if match:
            timing_driven["created"] += int(match.group(1))
            timing_driven["deleted"] += int(match.group(2))
        match = re.search(r"GPL-1013\] Total timing-driven delta area: ([-\d.]+)", line)
        if match:
            timing_driven["total"] = float(match.group(1))
            events.append({"kind": "timing_driven", "line": index + 1, "data": timing_driven})
            in_placement = False

        match = re.search(r"\[INFO (RSZ-\d+)\] (.*)$", line)
        if match and not in_placement:
            code, message = match.groups()
            if code in MESSAGE_CHECKS:
                table_kind_name, column, pattern = MESSAGE_CHECKS[code]
                table = last_table.get(table_kind_name)
                number = int(single(pattern, message, f"{relative} line {index + 1}").group(1))
                if table is None or table["values"][column][1] != number:
                    fail(f"{relative} line {index + 1}: {code} gives {number}, which no {table_kind_name} table before it shows")
            if code in ("RSZ-0034", "RSZ-0035", "RSZ-0036", "RSZ-0037"):
                table = last_table.get("design")
                if table is None:
                    fail(f"{relative} line {index + 1}: {code} without a repair_design table before it")
                table["messages"][code] = int(single(r"Found (\d+)", message, f"{relative} line {index + 1}").group(1))
            elif code == "RSZ-0042":
                found = single(r"Inserted (\d+) tie (\S+) instances", message, f"{relative} line {index + 1}")
                events.append({"kind": "tie_insert", "count": int(found.group(1)), "master": found.group(2)})
            elif code in ("RSZ-0027", "RSZ-0028"):
                found = single(r"Inserted (\d+) (\S+) (input|output) buffers", message, f"{relative} line {index + 1}")
                events.append({"kind": "port_buffers", "count": int(found.group(1)), "master": found.group(2),
                               "side": found.group(3)})
            elif code == "RSZ-0026":
                found = single(r"Removed (\d+) buffers", message, f"{relative} line {index + 1}")
                events.append({"kind": "remove_buffers", "count": int(found.group(1)), "line": index + 1})
            elif code == "RSZ-0051":
                found = single(r"Resized (\d+) instances", message, f"{relative} line {index + 1}")
                table = last_table.get("setup")
                if table is not None:
                    table["messages"]["RSZ-0051"] = int(found.group(1))

        match = re.match(r"^ties: (\d+) (\S+) cells with one load each, (\d+) removed by sharing$", line)
        if match:
            events.append({"kind": "tie_share", "master": match.group(2), "count": int(match.group(3))})
        elif line.startswith("ties:"):
            fail(f"{relative} line {index + 1}: tie line not read: {line!r}")

        match = re.search(r"CTS-0018\]\s+Created (\d+) clock buffers", line)
        if match:
            events.append({"kind": "tree", "part": "buffers", "count": int(match.group(1))})
        if re.search(r"CTS-0011\]\s+Clock net \".*\" for registers has \d+ sinks", line):
            events.append({"kind": "tree", "part": "register roots", "count": 1})
        match = re.search(r"CTS-0036\]\s+inserted (\d+) delay buffers", line)
        if match:
            events.append({"kind": "tree", "part": "delay buffers", "count": int(match.group(1))})
        match = re.search(r"CTS-0207\]\s+Dummy loads inserted (\d+)", line)
        if match:
            events.append({"kind": "tree", "part": "dummy loads", "count": int(match.group(1))})

        match = re.match(r"^clock buffer (\S+) drove (\d+) loads \(limit (\d+)\), now (\d+) with (\d+) twins$", line)
        if match:
            events.append({"kind": "twins", "count": int(match.group(5))})
        elif line.startswith("clock buffer "):
            fail(f"{relative} line {index + 1}: clock fanout line not read: {line!r}")
        match = re.match(r"^leaf depth: (\d+) leaf buffers added$", line)
        if match:
            events.append({"kind": "leaf", "count": int(match.group(1))})
        elif line.startswith("leaf depth"):
            fail(f"{relative} line {index + 1}: leaf depth line not read: {line!r}")

        match = re.search(r"GRT-0015\] Inserted (\d+) diodes", line)
        if match:
            events.append({"kind": "diodes", "count": int(match.group(1))})
        match = re.match(r"^eco: (\d+) chained rebuffer cells, (\d+) removed$", line)
        if match:
            events.append({"kind": "chains", "count": int(match.group(2))})
        match = re.search(r"DPL-0001\] Placed (\d+) filler instances", line)
        if match:
            events.append({"kind": "fill", "count": int(match.group(1))})
        index += 1
    if in_placement:
        fail(f"{relative}: timing-driven placement without its GPL-1013 line (log cut short?)")
    return text, events


# ROWS

class Stage:
    def __init__(self, name, start, end, source):
        self.name = name
        self.start = start
        self.end = end
        self.source = source
        self.rows = []
        self.notes = []
        self.fill = None
        self.running = start[1]
        self.bound = 0.0

    def add(self, reason, cells, area, basis, source):
        self.rows.append((reason, cells, area, basis, source))
        if area is not None:
            self.running += area

    def percent(self, reason, cells, percent, source):
        area = percent / 100.0 * self.running
        self.bound += PERCENT_BOUND * self.running
        self.add(reason, cells, area, f"table {percent:+.1f}%", source)


def plural(count, noun):
    return f"{count:,} {noun}" if count == 1 else f"{count:,} {noun}s"


def delta(table, name):
    first, final = table["values"][name]
    return final - first


def resizer_rows(stage, events, source, prefix=""):
    for event in events:
        kind = event["kind"]
        if kind == "design":
            found = event["messages"]
            violations = ", ".join(f"{found[code]:,} {label}" for code, label in
                                   (("RSZ-0034", "slew"), ("RSZ-0036", "cap"), ("RSZ-0035", "fanout"),
                                    ("RSZ-0037", "long wire")) if code in found) or "no"
            noun = "violation" if sum(found.values()) == 1 else "violations"
            buffers = delta(event, "Buffers")
            stage.percent(f"{prefix}repair_design: {violations} {noun}, {plural(buffers, 'buffer')}", buffers,
                          delta(event, "Area"), f"{source} RSZ-0034..38")
        elif kind == "rebuffer":
            cells = delta(event, "Inserted") - delta(event, "Removed")
            stage.percent(f"{prefix}rebuffering: +{delta(event, 'Inserted'):,} -{delta(event, 'Removed'):,} buffers",
                          cells, delta(event, "Area"), f"{source} line {event['line']}")
        elif kind == "setup":
            inserted, removed, cloned = delta(event, "Inserted"), delta(event, "Removed"), delta(event, "Cloned")
            resized = delta(event, "Resized")
            text = f"+{inserted:,} -{removed:,} buffers"
            if cloned:
                text += f", {cloned:,} clones"
            again = " again, no buffering" if any(other["kind"] == "chains" for other in events[:events.index(event)]) else ""
            stage.percent(f"{prefix}repair_timing setup{again}: {text}, {resized:,} resized", inserted - removed + cloned,
                          delta(event, "Area"), f"{source} RSZ-0040/59/51")
        elif kind == "hold":
            cells = delta(event, "Buffers") + delta(event, "Cloned")
            stage.percent(f"{prefix}repair_timing hold: {plural(cells, 'buffer')}", cells, delta(event, "Area"),
                          f"{source} RSZ-0046/32")
        elif kind == "chains":
            stage.add(f"{prefix}rebuffer chains removed", -event["count"], None, "not logged",
                      f"{source} eco: line")
        elif kind == "remove_buffers":
            # RSZ-0026 counts differently from the instances that go (92 against 86 in the release run's IHP
            # ECO), so the ECO's own count of removed cells stands for it.
            if not any(other["kind"] == "chains" for other in events):
                fail(f"{source} line {event['line']}: remove_buffers without the ECO's count of removed cells")
        elif kind == "twins":
            pass
        elif kind not in ("tree", "leaf", "diodes", "fill"):
            fail(f"{source}: {kind} line where the flow runs none")


def category_mean(stage, categories, before, after):
    count = sum(after.get(name, (0, 0.0))[0] - before.get(name, (0, 0.0))[0] for name in categories)
    area = sum(after.get(name, (0, 0.0))[1] - before.get(name, (0, 0.0))[1] for name in categories)
    if count <= 0:
        fail(f"{stage}: cells were added to {' and '.join(categories)} by the log, but the report shows none")
    return area / count


def added_cells(stage, events, kind, categories, reason, source, before, after):
    count = sum(event["count"] for event in events if event["kind"] == kind)
    if count:
        mean = category_mean(stage.name, categories, before, after)
        stage.add(reason(count), count, count * mean, "category mean", source)
    return count


def diode_rows(stage, events, settings, areas, source, prefix=""):
    count = sum(event["count"] for event in events if event["kind"] == "diodes")
    if not count:
        return
    master = settings["antenna_diode"].strip('"')
    if not master:
        fail(f"{source} inserts diodes, but the level sets no antenna_diode")
    stage.add(f"{prefix}antenna diodes ({master})", count, count * cell_area(areas, master), "LEF",
              f"{source} GRT-0015")


def fill_row(stage, before, after, source):
    before_fill = before.get("Fill cell", (0, 0.0))
    after_fill = after.get("Fill cell", (0, 0.0))
    if before_fill != after_fill:
        stage.fill = (after_fill[0] - before_fill[0], after_fill[1] - before_fill[1], source)


def require_summary_in_log(text, report, log_name, report_name):
    reports = cell_type_reports(text, log_name)
    if not reports or reports[-1] != report:
        fail(f"{log_name} does not end with the cell type report of {report_name} (log cut short or stale report?)")


# STAGE COMPLETION

def finished(build, stage):
    log = os.path.join(build, "logs", f"{stage}.log")
    seconds = os.path.join(build, "logs", f"{stage}.seconds")
    if not os.path.isfile(seconds):
        return False
    # A log newer than its time stamp belongs to a run of the stage that has not ended.
    return not os.path.isfile(log) or os.path.getmtime(log) <= os.path.getmtime(seconds) + 5


def round_logs(build):
    names = sorted((name for name in os.listdir(os.path.join(build, "logs"))
                    if re.match(r"^eco_round_\d+\.log$", name)), key=lambda name: int(re.findall(r"\d+", name)[0]))
    return [f"logs/{name}" for name in names]


def unfinished_round(build):
    logs = round_logs(build)
    if not logs:
        return "no logs/eco_round_*.log"
    for log in logs:
        text = read(build, log)
        if not (exists(build, log.replace(".log", ".seconds")) or "STOPPED with exit status" in text):
            return f"{log} has neither a .seconds file nor a STOPPED line"
    return None


# STAGES

def synthesis(build, areas, settings):
    after = yosys_stat(build, "reports/synth_stat.txt")
    stage = Stage("synth", (0, 0.0), (sum(after.values()), netlist_area(after, areas)), "reports/synth_stat.txt")
    pattern = settings["abc_buffer"].split()[0]
    kept = {master: count for master, count in after.items() if fnmatch.fnmatch(master, pattern)}
    logic = {master: count for master, count in after.items() if master not in kept}
    stage.add("logic cells, ABC buffers left out", sum(logic.values()), netlist_area(logic, areas), "LEF",
              "synth_stat.txt")
    if exists(build, "reports/synth_buffers_before.txt"):
        before = yosys_stat(build, "reports/synth_buffers_before.txt")
        mapped = {master: count for master, count in before.items() if fnmatch.fnmatch(master, pattern)}
        taken = {master: count - kept.get(master, 0) for master, count in mapped.items()}
        stage.add(f"ABC buffers mapped ({pattern})", sum(mapped.values()), netlist_area(mapped, areas), "LEF",
                  "synth_buffers_before.txt")
        stage.add("ABC buffers taken out in synthesis", -sum(taken.values()), -netlist_area(taken, areas), "LEF",
                  "synth_buffers_before.txt")
    else:
        stage.add(f"ABC buffers kept ({pattern})", sum(kept.values()), netlist_area(kept, areas), "LEF",
                  "synth_stat.txt")

    log = read(build, "logs/synth.log")
    stat = read(build, "reports/synth_stat.txt")
    chip = single(r"Chip area for module .*: ([\d.]+)", stat, "reports/synth_stat.txt").group(1)
    logged = re.findall(r"Chip area for module .*: ([\d.]+)", log)
    if not logged or logged[-1] != chip:
        fail("logs/synth.log does not end with the statistics of reports/synth_stat.txt (log cut short or stale report?)")
    return stage, after


def floorplan(build, areas, settings, previous, synthesis_masters):
    report = cell_type_report(build, "reports/floorplan.txt")
    text, events = parse_log(build, "logs/floorplan.log")
    require_summary_in_log(text, report, "logs/floorplan.log", "reports/floorplan.txt")
    instances = int(single(r"IFP-0105\] Number of instances:\s+(\d+)", text, "logs/floorplan.log").group(1))
    instance_area = float(single(r"IFP-0103\] Total instances area:\s+([\d.]+)", text, "logs/floorplan.log").group(1))
    if instances != previous.end[0] or abs(instance_area - previous.end[1]) > 0.05:
        fail(f"logs/floorplan.log read {instances} cells of {instance_area:.2f} um2, against "
             f"{previous.end[0]} cells of {previous.end[1]:.2f} um2 in reports/synth_stat.txt (stale report?)")
    core = float(single(r"IFP-0102\] Core area:\s+([\d.]+)", text, "logs/floorplan.log").group(1))

    stage = Stage("floorplan", previous.end, placed(report), "reports/floorplan.txt")
    removed = [event for event in events if event["kind"] == "remove_buffers"]
    if len(removed) != 1:
        fail(f"logs/floorplan.log has {len(removed)} remove_buffers lines (RSZ-0026), one expected")
    count = removed[0]["count"]
    pattern = settings["abc_buffer"].split()[0]
    buffers = {master: number for master, number in synthesis_masters.items() if fnmatch.fnmatch(master, pattern)}
    known = sum(buffers.values())
    if known > count:
        fail(f"remove_buffers removed {count} cells, fewer than the {known} buffer cells of the synthesis netlist")
    reason = f"remove_buffers: {known:,} ABC buffers"
    if count > known:
        reason += f", {count - known:,} other (area not logged)"
    stage.add(reason, -count, -netlist_area(buffers, areas), "LEF", "floorplan.log RSZ-0026")

    taps = [int(number) for number in re.findall(r"TAP-000[45]\] Inserted (\d+) (?:endcaps|tapcells)", text)]
    tap_cell = settings["tap_cell"].strip('"')
    if tap_cell and not taps:
        fail(f"logs/floorplan.log has no TAP-0004 or TAP-0005 line, but the level places {tap_cell}")
    if taps:
        stage.add("tap and endcap cells", sum(taps), sum(taps) * cell_area(areas, tap_cell), "LEF",
                  "floorplan.log TAP-0004/5")
    return stage, report, core


def placement(build, areas, settings, previous, before, synthesis_masters):
    report = cell_type_report(build, "reports/place_summary.txt")
    stage = Stage("place", previous.end, placed(report), "reports/place_summary.txt")

    # SCAN
    scan = read(build, "reports/scan.txt")
    scanned = int(single(r"^scan flops: (\d+)$", scan, "reports/scan.txt", re.M).group(1))
    swapped = int(single(r"^swapped (\d+) flops", read(build, "logs/scan.log"), "logs/scan.log", re.M).group(1))
    if swapped != scanned:
        fail(f"logs/scan.log swapped {swapped} flops, reports/scan.txt counts {scanned}")
    words = settings["scan_twins"].split()
    twins = dict(zip(words[0::2], words[1::2]))
    flops = {master: count for master, count in synthesis_masters.items() if master in twins}
    if sum(flops.values()) != scanned:
        fail(f"the synthesis netlist holds {sum(flops.values())} flops with scan twins, reports/scan.txt counts {scanned}")
    growth = sum(count * (cell_area(areas, twins[master]) - cell_area(areas, master)) for master, count in flops.items())
    stage.add(f"scan conversion: {scanned:,} flops to scan twins", 0, growth, "LEF", "scan.txt, synth_stat.txt")

    # SCAN-OUT BUFFERS
    scan_out = {}
    for line in read(build, "place.def").splitlines():
        match = re.match(r"^\s*- scan_out_buffer_\d+ (\S+)", line)
        if match:
            scan_out[match.group(1)] = scan_out.get(match.group(1), 0) + 1
    if scan_out:
        stage.add("scan-out buffers (flow/stitch.tcl)", sum(scan_out.values()), netlist_area(scan_out, areas), "LEF",
                  "place.def")

    text, events = parse_log(build, "logs/place.log")
    require_summary_in_log(text, report, "logs/place.log", "reports/place_summary.txt")

    # TIMING-DRIVEN PLACEMENT
    driven = [event for event in events if event["kind"] == "timing_driven"]
    if len(driven) != 1:
        fail(f"logs/place.log has {len(driven)} GPL-1013 lines, one expected")
    data = driven[0]["data"]
    if not data["iterations"]:
        fail("logs/place.log has no timing-driven iteration (GPL-0100)")
    if abs(data["area"] - data["total"]) > 0.05:
        fail(f"logs/place.log: GPL-0107 areas add to {data['area']:.2f}, GPL-1013 gives {data['total']:.2f}")
    kept = sum(1 for virtual in data["iterations"] if not virtual)
    stage.add(f"timing-driven placement: repairs kept in {kept} of {len(data['iterations'])} iterations",
              data["created"] - data["deleted"], data["total"], "log", "place.log GPL-0107/0109/1013")

    # TIE CELLS
    inserted = sum(event["count"] for event in events if event["kind"] == "tie_insert")
    shares = [event for event in events if event["kind"] == "tie_share"]
    shared = sum(event["count"] for event in shares)
    sharing = int(settings.get("tie_loads", "1")) > 1
    if sharing and len(shares) != 2:
        fail(f"logs/place.log has {len(shares)} 'ties:' lines from flow/ties.tcl, two expected")
    ties = {settings["tie_high"].split()[0], settings["tie_low"].split()[0]}
    original = {master: count for master, count in synthesis_masters.items() if master in ties}
    # repair_tie_fanout replaces every tie cell of the netlist, with or without loads.
    tie_area = 0.0
    for event in events:
        if event["kind"] == "tie_insert":
            tie_area += event["count"] * cell_area(areas, event["master"])
        elif event["kind"] == "tie_share":
            tie_area -= event["count"] * cell_area(areas, event["master"])
    tie_area -= netlist_area(original, areas)
    shared_text = f" -{shared:,} shared" if sharing else ""
    stage.add(f"tie cells: +{inserted:,}{shared_text} -{sum(original.values())} of synthesis",
              inserted - shared - sum(original.values()), tie_area, "LEF", "place.log RSZ-0042, ties:")

    # PORT BUFFERS
    ports = [event for event in events if event["kind"] == "port_buffers"]
    if ports:
        sides = ", ".join(f"{event['count']:,} {event['side']}" for event in ports)
        stage.add(f"port buffers: {sides}", sum(event["count"] for event in ports),
                  sum(event["count"] * cell_area(areas, event["master"]) for event in ports), "LEF",
                  "place.log RSZ-0027/28")

    resizer_rows(stage, [event for event in events if event["kind"] not in
                         ("timing_driven", "tie_insert", "tie_share", "port_buffers")], "place.log")
    fill_row(stage, before, report, "place_summary.txt")
    return stage, report


def clock_tree(build, areas, settings, previous, before):
    report = cell_type_report(build, "reports/cts_summary.txt")
    stage = Stage("cts", previous.end, placed(report), "reports/cts_summary.txt")
    text, events = parse_log(build, "logs/cts.log")
    require_summary_in_log(text, report, "logs/cts.log", "reports/cts_summary.txt")
    tree = [event for event in events if event["kind"] == "tree"]
    if not any(event["part"] == "buffers" for event in tree):
        fail("logs/cts.log has no CTS-0018 line")
    parts = {}
    for event in tree:
        parts[event["part"]] = parts.get(event["part"], 0) + event["count"]
    count = sum(parts.values())
    mean = category_mean("cts", CLOCK_CATEGORIES, before, report)
    nouns = {"buffers": "buffer", "register roots": "register root", "delay buffers": "delay buffer",
             "dummy loads": "dummy load"}
    detail = ", ".join(plural(parts[part], noun) for part, noun in nouns.items() if part in parts)
    stage.add(f"clock tree: {detail}", count, count * mean, "category mean", "cts.log CTS-0018/11/36/207")

    added_cells(stage, events, "twins", ("Buffer",), lambda n: f"clock fanout twins: {n:,}",
                "cts.log clock buffer", before, report)
    leaf = sum(event["count"] for event in events if event["kind"] == "leaf")
    if leaf:
        mean = category_mean("cts", ("Buffer",), before, report)
        stage.add(f"leaf-depth buffers: {leaf:,}", leaf, leaf * mean, "category mean", "cts.log leaf depth")
    if not any(event["kind"] == "leaf" for event in events):
        stage.notes.append("logs/cts.log has no 'leaf depth' line: the flow that made this build had no "
                           "leaf-depth step (flow/clock_fanout.tcl before balance_leaf_depth).")
    resizer_rows(stage, events, "cts.log")
    fill_row(stage, before, report, "cts_summary.txt")
    return stage, report


def global_route(build, areas, settings, previous, before):
    report = cell_type_report(build, "reports/grt_summary.txt")
    stage = Stage("grt", previous.end, placed(report), "reports/grt_summary.txt")
    text, events = parse_log(build, "logs/grt.log")
    require_summary_in_log(text, report, "logs/grt.log", "reports/grt_summary.txt")
    if settings["antenna_diode"].strip('"') and "GRT-0012" not in text:
        fail("logs/grt.log has no antenna check (GRT-0012), but the level repairs antennas")
    resizer_rows(stage, events, "grt.log")
    diode_rows(stage, events, settings, areas, "grt.log")
    fill_row(stage, before, report, "grt_summary.txt")
    return stage, report


def detailed_route(build, areas, settings, previous, before):
    report = cell_type_report(build, "reports/route_summary.txt")
    stage = Stage("route", previous.end, placed(report), "reports/route_summary.txt")
    text, events = parse_log(build, "logs/route.log")
    require_summary_in_log(text, report, "logs/route.log", "reports/route_summary.txt")
    resizer_rows(stage, events, "route.log")
    diode_rows(stage, events, settings, areas, "route.log")
    fill_row(stage, before, report, "route_summary.txt DPL-0001")
    return stage, report


def eco(build, areas, settings, previous, before, summary):
    report = cell_type_report(build, summary)
    stage = Stage("eco", previous.end, placed(report), summary)
    last_report = None
    for log in ["logs/eco.log"] + round_logs(build):
        text, events = parse_log(build, log)
        name = os.path.basename(log)
        prefix = ""
        if log != "logs/eco.log":
            number = re.findall(r"\d+", name)[0]
            prefix = f"round {number}: "
            state = single(r"^eco round \d+: (.*)$", text, log, re.M).group(1)
            if state.startswith("not needed"):
                stage.add(f"round {number}: not needed", 0, 0.0, "log", name)
                continue
            if "STOPPED with exit status" in text:
                stage.add(f"round {number}: stopped, its changes discarded", 0, 0.0, "log", name)
                continue
            if "FAILED:" in text and "RCX-0431" not in text:
                stage.add(f"round {number}: failed before its save, changes discarded", 0, 0.0, "log", name)
                continue
        reports = cell_type_reports(text, log)
        if reports:
            last_report = reports[-1]
        twins = sum(event["count"] for event in events if event["kind"] == "twins")
        if twins:
            mean = category_mean("eco", ("Buffer",), before, report)
            stage.add(f"{prefix}clock fanout twins: {twins:,}", twins, twins * mean, "category mean",
                      f"{name} clock buffer")
        resizer_rows(stage, events, name, prefix)
        diode_rows(stage, events, settings, areas, name, prefix)
    if last_report != report:
        fail(f"the ECO logs do not end with the cell type report of {summary} (log cut short or stale report?)")
    if any(row[2] is None for row in stage.rows):
        stage.notes.append("The ECO's removal of rebuffer chains (remove_buffers) prints its cell count but no "
                           "area, so that area is part of the eco remainder.")
    fill_row(stage, before, report, f"{os.path.basename(summary)} DPL-0001")
    return stage, report


def leakage(build, areas, settings, previous, before):
    report = cell_type_report(build, "reports/final_summary.txt")
    stage = Stage("leakage", previous.end, placed(report), "reports/final_summary.txt")
    text, events = parse_log(build, "logs/leakage.log")
    # The stage extracts and writes its final reports in a session of its own, whose output stays out of
    # its log, and its own report counts the swaps.
    if not cell_type_reports(text, "logs/leakage.log"):
        path = os.path.join(build, "reports/leakage.txt")
        if not os.path.isfile(path):
            fail("logs/leakage.log has no cell type report and reports/leakage.txt is missing")
        own = open(path).read()
        if "single threshold voltage" in own:
            stage.add("threshold-voltage swaps: none, one Vt in the kit", 0, 0.0, "report", "leakage.txt")
        else:
            found = re.search(r"^Swaps: L to R (\d+), SL to R (\d+), SL to L (\d+);", own, re.M)
            if not found:
                fail("reports/leakage.txt has no Swaps line")
            count = sum(int(number) for number in found.groups())
            stage.add(f"threshold-voltage swaps: {count:,} cells, same footprint", 0, 0.0, "report", "leakage.txt")
    else:
        require_summary_in_log(text, report, "logs/leakage.log", "reports/final_summary.txt")
        resizer_rows(stage, events, "leakage.log")
        swaps = [int(number) for number in re.findall(r"RSZ-0051\] Resized \d+ instances: .*?(\d+) VT", text)]
        if swaps and not any(event["kind"] == "setup" for event in events):
            stage.add(f"threshold-voltage swaps: {sum(swaps):,} cells", 0, 0.0, "log", "leakage.log RSZ-0051")
    fill_row(stage, before, report, "final_summary.txt")
    return stage, report


# TABLE

def signed(value, digits=0):
    return f"{value:+,.{digits}f}"


def check(stage):
    cells = sum(row[1] for row in stage.rows)
    area = sum(row[2] for row in stage.rows if row[2] is not None)
    change_cells = stage.end[0] - stage.start[0]
    change_area = stage.end[1] - stage.start[1]
    rest_cells = change_cells - cells
    rest_area = change_area - area
    cells_ok = abs(rest_cells) <= TOLERANCE * abs(change_cells)
    area_ok = abs(rest_area) <= max(TOLERANCE * abs(change_area), 0.005)
    return rest_cells, rest_area, change_cells, change_area, cells_ok and area_ok


def table(stages):
    header = ("Stage", "Reason", "Cells", "Area (um2)", "Area from", "Source")
    rows = []
    for stage in stages:
        rest_cells, rest_area, change_cells, change_area, ok = check(stage)
        for reason, cells, area, basis, source in stage.rows:
            rows.append((stage.name, reason, signed(cells), "not logged" if area is None else signed(area, 2),
                         basis, source))
        label = "remainder (within 1%)" if ok else "not accounted for (over 1%)"
        rows.append((stage.name, label, signed(rest_cells), signed(rest_area, 2), "difference", "stage change"))
        rows.append((stage.name, "stage change", signed(change_cells), signed(change_area, 2), "report",
                     stage.source.replace("reports/", "")))
        rows.append((stage.name, "stage total", f"{stage.end[0]:,}", f"{stage.end[1]:,.2f}", "report",
                     stage.source.replace("reports/", "")))
        if stage.fill:
            cells, area, source = stage.fill
            rows.append((stage.name, "fill cells, left out of the above", signed(cells), signed(area, 2), "report",
                         source))
    widths = [max(len(text) for text in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(values, right=(2, 3)):
        return "  ".join(value.rjust(width) if index in right else value.ljust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    return "\n".join([rule, line(header, ()), rule] + [line(row) for row in rows] + [rule])


# BUILD

def growth(build):
    build = os.path.abspath(build.rstrip("/"))
    if not os.path.isdir(build):
        fail(f"{build} is not a folder")
    level = os.path.basename(build)
    settings = flow_settings(level)
    # Cell sizes come from the LEF files that the floorplan stage read, so a build must have passed it.
    for stage_name in ("synth", "floorplan"):
        if not finished(build, stage_name):
            fail(f"logs/{stage_name}.seconds is missing or older than its log: the build has not passed {stage_name}")
    areas = lef_areas(build)

    stages = []
    notes = []
    first, synthesis_masters = synthesis(build, areas, settings)
    stages.append(first)
    plan, report, core = floorplan(build, areas, settings, first, synthesis_masters)
    stages.append(plan)

    reached = "floorplan"
    stop = None
    steps = (
        ("place", lambda previous, before: placement(build, areas, settings, previous, before, synthesis_masters)),
        ("cts", lambda previous, before: clock_tree(build, areas, settings, previous, before)),
        ("grt", lambda previous, before: global_route(build, areas, settings, previous, before)),
        ("route", lambda previous, before: detailed_route(build, areas, settings, previous, before)),
    )
    for name, step in steps:
        if not finished(build, name):
            stop = name
            break
        if name == "place":
            for earlier in ("scan", "pdn"):
                if not finished(build, earlier):
                    fail(f"logs/place.seconds is there, but logs/{earlier}.seconds is missing or older than its log")
        stage, report = step(stages[-1], report)
        stages.append(stage)
        reached = name

    why = None
    if stop is None:
        if not finished(build, "eco"):
            stop = "eco"
        elif unfinished_round(build):
            stop, why = "eco", unfinished_round(build)
        else:
            if exists(build, "logs/leakage.log"):
                summary = "reports/eco_summary.txt"
            elif exists(build, "reports/eco_summary.txt"):
                summary = "reports/eco_summary.txt"
            else:
                # Made before the leakage stage existed: the ECO wrote final_summary.txt itself.
                summary = "reports/final_summary.txt"
                notes.append("The build has no leakage stage: the ECO wrote reports/final_summary.txt, as the "
                             "flow did before that stage existed.")
            stage, report = eco(build, areas, settings, stages[-1], report, summary)
            stages.append(stage)
            reached = "eco"
            if summary == "reports/eco_summary.txt":
                if finished(build, "leakage"):
                    stage, report = leakage(build, areas, settings, stages[-1], report)
                    stages.append(stage)
                    reached = "leakage"
                else:
                    stop = "leakage"
    if stop:
        if why:
            state = f"has not finished its closing rounds ({why})"
        elif exists(build, f"logs/{stop}.log"):
            state = f"has not finished (no logs/{stop}.seconds newer than its log)"
        else:
            state = "has not started"
        notes.insert(0, f"The build stops after {reached}: {stop} {state}, so the table ends at {reached}.")
    return level, stages, notes, core, reached


def render(build, level, stages, notes, core, reached):
    title = f"Cell and area growth of {level}"
    out = [title, "=" * len(title), ""]
    out.append(f"Read from the reports, logs and place.def of {os.path.abspath(build)}, with cell sizes from the "
               f"LEF files that logs/floorplan.log names and cell names from flow/{level}.tcl.")
    out.append("")
    out.append(table(stages))
    out.append("")
    out.append("Notes")
    out.append("-----")
    out.append("")
    last = stages[-1]
    logic = [note for stage in stages for note in stage.notes]
    bullets = list(notes) + logic
    bullets.append(f"After {reached} the block holds {last.end[0]:,} cells of {last.end[1]:,.2f} um2, "
                   f"{100.0 * last.end[1] / core:.2f}% of the {core:,.2f} um2 core (logs/floorplan.log, IFP-0102), "
                   "fill left out.")
    for stage in stages:
        rest_cells, rest_area, change_cells, change_area, ok = check(stage)
        share = f"{100.0 * rest_area / change_area:+.2f}% of the area change" if change_area else "no area change"
        verdict = "add up within 1%" if ok else "do not add up within 1%"
        line = (f"{stage.name}: the reasons {verdict} ({signed(rest_cells)} cells, {signed(rest_area, 2)} um2 left, "
                f"{share})")
        if stage.bound:
            line += f"; the resizer's percent figures are good to +/-{stage.bound:,.2f} um2 in this stage"
        bullets.append(line + ".")
    bullets.append("Area from: LEF is the count times the cell size in the LEF files named by logs/floorplan.log; "
                   "log is the area that the log prints; table is the resizer's Area column, rounded to 0.1%, "
                   "times the design area before that call; category mean is the mean area of the cells that "
                   "the stage added to the report's category (Clock buffer and Clock inverter for the tree, "
                   "Buffer for twins and leaf buffers), since the log names no cell for them.")
    for bullet in bullets:
        out.append(f"- {bullet}")
    return "\n".join(out)


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/area_growth.py BUILD_FOLDER (such as build/hsc_sg13g2)", file=sys.stderr)
        return 2
    try:
        level, stages, notes, core, reached = growth(sys.argv[1])
    except GrowthError as error:
        print(f"area_growth: {sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    print(render(sys.argv[1], level, stages, notes, core, reached))
    return 0


if __name__ == "__main__":
    sys.exit(main())
