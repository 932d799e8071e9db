# ============================================================================
# design_files.py
# LEF, DEF and netlist readers of the project scripts
# ============================================================================

import re


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef_masters(paths):
    """Master name -> (width, height, class), and site name -> (width, height)."""
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, ""]
                elif words[0] == "SITE" and len(words) == 2 and master is None:
                    site = words[1]
                elif words[0] == "SIZE" and master:
                    masters[master][0:2] = [float(words[1]), float(words[3])]
                elif words[0] == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and master and not masters[master][2]:
                    masters[master][2] = " ".join(words[1:])
                elif words[0] == "END" and len(words) > 1 and words[1] in (master, site):
                    master = site = None
    return {name: tuple(values) for name, values in masters.items()}, sites


def physical_only(master_name):
    """Fill, decap and tap cells, which carry no logic."""
    return master_name.startswith(("FILLER", "DECAP", "TAPCELL"))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def_placement(path):
    """Units, die, rows and components (name, master, status) of a DEF."""
    design = {"dbu": None, "die": None, "rows": [], "components": []}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ParseError(f"{path}: unreadable component statement: {' '.join(statement)[:120]}")
            status = next((w for w in statement if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            design["components"].append((statement[1].replace("\\", ""), statement[2], status))
            statement = []
    if design["dbu"] is None or not design["components"]:
        raise ParseError(f"{path}: no UNITS or no COMPONENTS section")
    return design


def core_area(design, sites):
    """Bounding box of the rows in um, which is the core."""
    dbu = design["dbu"]
    boxes = []
    for row in design["rows"]:
        if row[2] not in sites:
            raise ParseError(f"row {row[1]} uses site {row[2]}, which no LEF defines")
        width, height = sites[row[2]]
        x, y = float(row[3]) / dbu, float(row[4]) / dbu
        count_x = int(row[7]) if "DO" in row else 1
        count_y = int(row[9]) if "DO" in row else 1
        step_x = float(row[11]) / dbu if "STEP" in row else width
        step_y = float(row[12]) / dbu if "STEP" in row else height
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * max(step_y, 0) + height))
    if not boxes:
        raise ParseError("the DEF has no rows")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\((.*)\)\s*$", re.S)
_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Top module name, ports {name: (direction, width)}, assigns and instances of a flat netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        raise ParseError(f"{path}: expected one flat module, found {len(modules)}")
    ports = {}
    assigns = []
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            found = re.fullmatch(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*([\w\s,]+)", statement, re.S)
            if not found:
                raise ParseError(f"{path}: unreadable port declaration: {statement[:120]}")
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 0
            for name in re.split(r"[\s,]+", found.group(4).strip()):
                ports[name] = (found.group(1), width)
        elif head == "assign":
            found = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if not found:
                raise ParseError(f"{path}: unreadable assignment: {statement[:120]}")
            assigns.append((found.group(1), found.group(2)))
        elif head in _KEYWORDS or head.startswith("endmodule"):
            continue
        else:
            found = _INSTANCE.match(statement)
            if not found:
                raise ParseError(f"{path}: unreadable statement: {statement[:120]}")
            pins = dict(_CONNECTION.findall(found.group(3)))
            instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
    if not instances:
        raise ParseError(f"{path}: no cell instances")
    return modules[0], ports, assigns, instances
