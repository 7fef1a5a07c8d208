import re
from pathlib import Path

FLAVOURS = ["L", "SL"]
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def netlist_cells(netlist):
    """Cell and macro names instantiated in a flat netlist."""
    text = Path(netlist).read_text()
    return {match.group(1) for match in CELL.finditer(text) if match.group(1) not in KEYWORDS}


def prepare(kit_dir, out_dir, wanted):
    # The kit has models of the regular threshold cells only. The low and
    # super-low threshold cells have the same function, so their models are
    # copies under the other suffix. The kit guards its UDPs by macros, so the
    # copies reuse the definitions of the first file.
    kit_dir = Path(kit_dir)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise SystemExit("no cell models in %s" % kit_dir)

    # INVBUF holds the UDPs, so it goes first
    sources.sort(key=lambda path: "INVBUF" not in path.name)
    files = list(sources)
    defined = set()
    for path in sources:
        defined |= set(MODULE.findall(path.read_text()))
    for flavour in FLAVOURS:
        for path in sources:
            text = re.sub(r"\b([A-Za-z0-9]+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_" + flavour, path.read_text())
            copy = out_dir / path.name.replace("_RVT_", "_%sVT_" % flavour)
            if not copy.exists() or copy.read_text() != text:
                copy.write_text(text)
            files.append(copy)
            defined |= set(MODULE.findall(text))

    # Physical-only cells carry no logic
    physical = sorted(name for name in wanted - defined
                      if re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp5)\w*_ASAP7_75t_(R|L|SL)$", name))
    if physical:
        empty = out_dir / "physical_cells.v"
        empty.write_text("".join("module %s;\nendmodule\n" % name for name in physical))
        files.append(empty)
        defined |= set(physical)

    missing = sorted(wanted - defined)
    if missing:
        raise SystemExit("no model for: " + " ".join(missing))
    return files
