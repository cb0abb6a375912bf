import os
import re


class LogError(Exception):
    pass


# REPAIR TABLES
# Final rows of laypnr's repair tables: repair_design (area, resized, buffers, nets, remaining),
# repair_timing for setup (removed, resized, inserted, cloned, pin swaps, area) and for hold
# (resized, buffers, cloned, area).
DESIGN_ROW = r"^\s*final \|\s*[+-]?[\d.]+%\s*\|\s*\d+\s*\|\s*(\d+)\s*\|\s*\d+\s*\|\s*\d+\s*$"
SETUP_ROW = (r"^\s*final \|\s*(?P<removed>\d+)\s*\|\s*(?P<resized>\d+)\s*\|\s*(?P<inserted>\d+)\s*\|\s*\d+\s*\|\s*\d+\s*\|"
             r"\s*[+-]?[\d.]+%")
HOLD_ROW = r"^\s*final \|\s*(?P<resized>\d+)\s*\|\s*(?P<buffers>\d+)\s*\|\s*\d+\s*\|\s*[+-]?[\d.]+%"

# MESSAGES
RESIZED = r"RSZ-0051\] Resized \d+ instances: (\d+) up, \d+ up match, (\d+) down"
MOVABLE_AREA = r"GPL-0018\] Movable instances area:\s+([\d.]+)"
PLACER_AREA = r"GPL-1013\] Total timing-driven delta area:\s+(-?[\d.]+)"
PORT_BUFFERS = {"input": r"RSZ-0027\] Inserted (\d+) \S+ input buffers", "output": r"RSZ-0028\] Inserted (\d+) \S+ output buffers"}
TIES = r"RSZ-9912\] Tie cells .*added (\d+)"
CONES = r"RSZ-9903\] Rebuilt (\d+) cones of logic"
NO_SETUP = r"RSZ-0098\] No setup violations found"
# The flow's own line ahead of its second routed repair
SECOND_PASS = r"timing eco: second pass, .*setup repair (yes|no)$"


def read_log(path):
    if not os.path.exists(path):
        raise LogError(f"log {path} is missing")
    return open(path).read().splitlines()


# Every line used is echoed, so the report's figures can be traced to the log.
def log_lines(lines, pattern, what, path):
    found = [(line, match) for line in lines for match in [re.search(pattern, line)] if match]
    if not found:
        raise LogError(f"{os.path.basename(path)}: no line for {what}")
    for line, match in found:
        print(f"LOG {os.path.basename(path)}: {line.strip()}")
    return [match for line, match in found]


def log_line(lines, pattern, what, path):
    return log_lines(lines, pattern, what, path)[0]


def optional_lines(lines, pattern, path):
    found = [(line, match) for line in lines for match in [re.search(pattern, line)] if match]
    for line, match in found:
        print(f"LOG {os.path.basename(path)}: {line.strip()}")
    return [match for line, match in found]


# One setup-type table in lines: its removed and inserted buffers and the sizing and cones that
# follow it, or zeros where the repair found no violation. More than one table is an error,
# because the counts could not be told apart.
def setup_figures(lines, what, path):
    rows = optional_lines(lines, SETUP_ROW, path)
    if len(rows) > 1:
        raise LogError(f"{os.path.basename(path)}: {len(rows)} final rows for {what}, one expected")
    if not rows:
        log_line(lines, NO_SETUP, f"{what}'s final row or its report of no violation", path)
        return {"removed": 0, "resized": 0, "inserted": 0, "up": 0, "down": 0, "cones": 0}
    row = rows[0]
    figures = {key: int(row.group(key)) for key in ("removed", "resized", "inserted")}
    sized = optional_lines(lines, RESIZED, path)
    if len(sized) > 1 or (figures["resized"] and not sized):
        raise LogError(f"{os.path.basename(path)}: no single line for {what}'s sizing")
    figures["up"], figures["down"] = (int(sized[0].group(1)), int(sized[0].group(2))) if sized else (0, 0)
    if figures["up"] + figures["down"] > figures["resized"]:
        raise LogError(f"{os.path.basename(path)}: {what} sized {figures['up']} up and {figures['down']} down of {figures['resized']}")
    figures["cones"] = sum(int(match.group(1)) for match in optional_lines(lines, CONES, path))
    return figures


# FIGURES
def repair_figures(path, setup=True):
    lines = read_log(path)
    figures = {"design_buffers": int(log_line(lines, DESIGN_ROW, "repair_design's final row", path).group(1))}
    holds = log_lines(lines, HOLD_ROW, "hold repair's final rows", path)
    figures["hold"] = sum(int(match.group("buffers")) for match in holds)
    figures["hold_resized"] = sum(int(match.group("resized")) for match in holds)
    if setup:
        row = log_line(lines, SETUP_ROW, "setup repair's final row", path)
        figures["removed"], figures["inserted"] = int(row.group("removed")), int(row.group("inserted"))
        # A repair that resized nothing prints no sizing line.
        sized = optional_lines(lines, RESIZED, path)
        if len(sized) > 1 or (int(row.group("resized")) and not sized):
            raise LogError(f"{os.path.basename(path)}: no single line for setup repair's sizing")
        figures["up"], figures["down"] = (int(sized[0].group(1)), int(sized[0].group(2))) if sized else (0, 0)
        figures["cones"] = sum(int(match.group(1)) for match in optional_lines(lines, CONES, path))
    return figures, lines


def placement_figures(path):
    figures, lines = repair_figures(path)
    figures["movable"] = float(log_line(lines, MOVABLE_AREA, "the placer's movable area", path).group(1))
    figures["placer"] = float(log_line(lines, PLACER_AREA, "the placer's repair area", path).group(1))
    figures["ports"] = sum(int(log_line(lines, pattern, f"{kind} port buffers", path).group(1)) for kind, pattern in PORT_BUFFERS.items())
    figures["ties"] = int(log_line(lines, TIES, "tie cells", path).group(1))
    return figures


# The routed repair may start with area recovery, a setup-type table ahead of repair_design's.
# Setup repair follows hold repair, and a second repair_design may follow it.
def routed_figures(path):
    figures, lines = repair_figures(path, setup=False)
    designs = [index for index, line in enumerate(lines) if re.search(DESIGN_ROW, line)]
    last_hold = max(index for index, line in enumerate(lines) if re.search(HOLD_ROW, line))
    recovery = lines[:designs[0]]
    figures["recovery"] = setup_figures(recovery, "area recovery", path) if any(re.search(SETUP_ROW, line) for line in recovery) else None
    # The flow's second pass, where it states that setup repair runs, adds one more setup table,
    # which counts with the first.
    after_hold = lines[last_hold + 1:]
    passes = [index for index, line in enumerate(after_hold) if re.search(SECOND_PASS, line)]
    if len(passes) > 1:
        raise LogError(f"{os.path.basename(path)}: {len(passes)} lines of the flow's second pass, at most one expected")
    first = after_hold[:passes[0]] if passes else after_hold
    figures["setup"] = setup_figures(first, "setup repair", path)
    if passes:
        line = after_hold[passes[0]]
        print(f"LOG {os.path.basename(path)}: {line.strip()}")
        if re.search(SECOND_PASS, line).group(1) == "yes":
            second = setup_figures(after_hold[passes[0] + 1:], "the second pass's setup repair", path)
            for key in second:
                figures["setup"][key] += second[key]
        elif any(re.search(SETUP_ROW, other) for other in after_hold[passes[0] + 1:]):
            raise LogError(f"{os.path.basename(path)}: a setup table after a second pass that runs no setup repair")
    figures["second_design_buffers"] = sum(int(re.search(DESIGN_ROW, lines[index]).group(1)) for index in designs[1:])
    return figures


# A log without its first line of the kind named, for the breakdown's fault runs
if __name__ == "__main__":
    import sys
    pattern = globals()[sys.argv[1]]
    dropped = False
    for line in read_log(sys.argv[2]):
        if not dropped and re.search(pattern, line):
            dropped = True
            continue
        print(line)
    sys.exit(0 if dropped else 1)
