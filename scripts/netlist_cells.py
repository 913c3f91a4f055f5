# Cell lists from netlists and databases

import os
import re

KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO = re.compile(r"^fake(ram|regfile)_\d+x\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF[HL]|DFF)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
COPIES = ("u_main", "u_checker")


class NetlistError(Exception):
    pass


def partition(name):
    clean = name.replace("\\", "")
    for copy in COPIES:
        if clean.startswith(copy + "/") or clean.startswith(copy + "."):
            return copy
    return "top"


def read_verilog(path, top=None):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    # Split into modules and their instance statements
    modules = {}
    for body in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", body)
        if not header:
            if body.strip():
                raise NetlistError("%s: text outside a module" % path)
            continue
        name = header.group(1).lstrip("\\")
        instances = []
        for statement in body[header.end():].split(";")[1:]:
            match = re.match(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(",
                             statement, flags=re.S)
            if match and match.group(1) not in KEYWORDS:
                instances.append((match.group(2).lstrip("\\"), match.group(1).lstrip("\\")))
        modules[name] = instances
    if not modules:
        raise NetlistError("%s holds no module" % path)

    if top is None:
        used = {cell for instances in modules.values() for _, cell in instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise NetlistError("%s: cannot tell the top module among %s" % (path, roots))
        top = roots[0]
    if top not in modules:
        raise NetlistError("%s has no module %s" % (path, top))

    cells = []

    def expand(module, prefix, depth):
        if depth > 50:
            raise NetlistError("hierarchy deeper than 50 levels at %s" % prefix)
        for instance, cell in modules[module]:
            name = prefix + instance
            if cell in modules:
                expand(cell, name + "/", depth + 1)
            elif KIT_CELL.match(cell) or MACRO.match(cell):
                cells.append((name, cell))
            else:
                raise NetlistError("%s: instance %s of unknown cell %s" % (path, name, cell))

    expand(top, "", 0)
    return cells


def read_database(path):
    try:
        import odb
    except ImportError:
        raise NetlistError("a database needs openroad -python to read it")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise NetlistError("%s holds no block" % path)
    cells = []
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster().getName()
        if not (KIT_CELL.match(master) or MACRO.match(master)):
            raise NetlistError("%s: instance %s of unknown cell %s" % (path, inst.getName(), master))
        cells.append((inst.getName(), master))
    return cells


def read_cells(path, top=None):
    if not os.path.exists(path):
        raise NetlistError("no file at %s" % path)
    if path.endswith(".odb"):
        return read_database(path)
    if path.endswith(".v") or path.endswith(".sv"):
        return read_verilog(path, top)
    raise NetlistError("%s is neither a netlist (.v) nor a database (.odb)" % path)
