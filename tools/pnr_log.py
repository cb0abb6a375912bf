import os
import re


class LogError(Exception):
    pass


# REPAIR TABLES
# Final rows of laypnr's repair tables: repair_design (area, resized, buffers, nets, remaining),
# repair_timing for setup (removed, resized, inserted, cloned, pin swaps, area) and for hold
# (resized, buffers, cloned, area).
DESIGN_ROW = r"^\s*final \|\s*[+-]?[\d.]+%\s*\|\s*\d+\s*\|\s*(\d+)\s*\|\s*\d+\s*\|\s*\d+\s*$"
SETUP_ROW = r"^\s*final \|\s*(\d+)\s*\|\s*\d+\s*\|\s*(\d+)\s*\|\s*\d+\s*\|\s*\d+\s*\|\s*[+-]?[\d.]+%"
HOLD_ROW = r"^\s*final \|\s*\d+\s*\|\s*(\d+)\s*\|\s*\d+\s*\|\s*[+-]?[\d.]+%"

# MESSAGES
RESIZED = r"RSZ-0051\] Resized \d+ instances: (\d+) up, \d+ up match, (\d+) down"
MOVABLE_AREA = r"GPL-0018\] Movable instances area:\s+([\d.]+)"
PLACER_AREA = r"GPL-1013\] Total timing-driven delta area:\s+(-?[\d.]+)"
PORT_BUFFERS = {"input": r"RSZ-0027\] Inserted (\d+) \S+ input buffers", "output": r"RSZ-0028\] Inserted (\d+) \S+ output buffers"}
TIES = r"RSZ-9912\] Tie cells .*added (\d+)"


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


# FIGURES
def repair_figures(path, setup=True):
    lines = read_log(path)
    figures = {"design_buffers": int(log_line(lines, DESIGN_ROW, "repair_design's final row", path).group(1)),
               "hold": sum(int(match.group(1)) for match in log_lines(lines, HOLD_ROW, "hold repair's final rows", path))}
    if setup:
        row = log_line(lines, SETUP_ROW, "setup repair's final row", path)
        figures["removed"], figures["inserted"] = int(row.group(1)), int(row.group(2))
        sized = log_line(lines, RESIZED, "setup repair's sizing", path)
        figures["up"], figures["down"] = int(sized.group(1)), int(sized.group(2))
    return figures, lines


def placement_figures(path):
    figures, lines = repair_figures(path)
    figures["movable"] = float(log_line(lines, MOVABLE_AREA, "the placer's movable area", path).group(1))
    figures["placer"] = float(log_line(lines, PLACER_AREA, "the placer's repair area", path).group(1))
    figures["ports"] = sum(int(log_line(lines, pattern, f"{kind} port buffers", path).group(1)) for kind, pattern in PORT_BUFFERS.items())
    figures["ties"] = int(log_line(lines, TIES, "tie cells", path).group(1))
    return figures
