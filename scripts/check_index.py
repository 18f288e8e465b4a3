# ---------------------------------------------------------------
# check_index.py   Signed run-time indices in the elaborated RTL
# ---------------------------------------------------------------
"""Usage:
  python3 scripts/check_index.py [--at COMMIT]

Runs from the project root on the RTL of design.json. Slang, through
Yosys read_slang, elaborates the design and dumps its AST, in which
every expression carries its type after the rules of the language.
The script finds every bit-select, element select and indexed
part-select base whose index is signed and depends on a signal. A
negative value of such an index selects outside the range, which
synthesis turns into a constant while a simulator may still take the
low bits as an unsigned index. An index that depends only on
parameters and procedural loop variables is left out, because the
loops are unrolled and such an index is a constant in every copy.

The script exits with 1 on any finding, and when Yosys, the AST or the
top instance cannot be read. --at checks the RTL of a commit instead of
the working tree. To see it fail, check commit 6d62364, whose parser
took the marker lane through a signed cast:
  python3 scripts/check_index.py --at 6d62364
"""
import json
import os
import re
import subprocess
import sys
import tempfile

KIT_LIBS = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]

SIGNED_BUILTIN = {"int", "integer", "shortint", "longint", "byte"}
UNSIGNED_FORM  = re.compile(r"^(logic|bit|reg)(\[\d+:\d+\])*$")
SIGNED_FORM    = re.compile(r"^(logic|bit|reg) signed(\[\d+:\d+\])*$")
CONSTANT_KINDS = {"Parameter", "EnumValue", "Genvar", "Specparam"}


def fail(reason):
    print(f"index_sign   {reason}")
    sys.exit(1)


# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
commit = None
if sys.argv[1:2] == ["--at"] and len(sys.argv) == 3:
    commit = sys.argv[2]
elif len(sys.argv) > 1:
    fail(f"unknown arguments {' '.join(sys.argv[1:])}")

if not os.path.isfile("design.json"):
    fail(f"no design.json in {os.getcwd()}")
scratch = tempfile.TemporaryDirectory(prefix="check_index.")
workdir = scratch.name


def committed(name):
    copy = os.path.join(workdir, name)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    show = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
    if show.returncode != 0:
        fail(f"{name} not read at {commit}: {show.stderr.strip()}")
    with open(copy, "w") as out:
        out.write(show.stdout)
    return copy


design = json.load(open(committed("design.json") if commit else "design.json"))
top    = design["top"]
files  = [committed(name) if commit else name for name in design["files"]]
for name in files:
    if not os.path.isfile(name):
        fail(f"{name} does not exist")

kit = os.environ.get("PDK_ROOT")
if not kit:
    fail("PDK_ROOT is not set")
libs = [f"{kit}/ihp-sg13g2/libs.ref/{lib}" for lib in KIT_LIBS]

# ---------------------------------------------------------------
# Elaborated AST
# ---------------------------------------------------------------
# The kit cells are read as black boxes, so that the macro and clock
# gate wrappers elaborate as they do in synthesis.
script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
script += f"read_slang --dump-ast --ast-compilation-only --top {top} {' '.join(files)}"
with tempfile.TemporaryFile(mode="w+") as dump:
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], stdout=dump, stderr=subprocess.PIPE,
                             text=True)
    except FileNotFoundError:
        fail("yosys not found")
    dump.seek(0)
    text = dump.read()
    if run.returncode != 0:
        errors = [line for line in text.splitlines() + run.stderr.splitlines() if "error:" in line.lower()]
        fail("read_slang failed: " + " | ".join(errors[:4]))
try:
    root = json.loads(text[text.index("{"):])
except ValueError as error:
    fail(f"AST dump not read: {error}")

# ---------------------------------------------------------------
# Constant symbols and loop variables
# ---------------------------------------------------------------
constant_symbols = set()
loop_variables   = set()


def symbol_of(node):
    return str(node.get("symbol", "")).split(" ")[0]


# Only the variable that a loop step or initializer assigns is taken, so that
# a signal on the right-hand side never passes for a loop variable.
def assigned(node):
    if isinstance(node, list):
        for value in node:
            yield from assigned(value)
    elif isinstance(node, dict):
        kind = node.get("kind")
        target = node.get("operand") if kind == "UnaryOp" else node.get("left") if kind == "Assignment" else None
        if isinstance(target, dict) and target.get("kind") == "NamedValue":
            yield symbol_of(target)
        elif kind == "Variable" and "addr" in node:
            yield str(node["addr"])
        elif "symbol" in node and kind is None:
            yield symbol_of(node)


def collect(node):
    if isinstance(node, dict):
        kind = node.get("kind")
        if kind in CONSTANT_KINDS and "addr" in node:
            constant_symbols.add(str(node["addr"]))
        if kind == "ForLoop":
            for part in ("steps", "initializers", "loopVars"):
                loop_variables.update(assigned(node.get(part, [])))
        for value in node.values():
            collect(value)
    elif isinstance(node, list):
        for value in node:
            collect(value)


collect(root)

# ---------------------------------------------------------------
# Index expressions
# ---------------------------------------------------------------
def is_signed(kind, type_name):
    if type_name in SIGNED_BUILTIN or SIGNED_FORM.match(type_name):
        return True
    if UNSIGNED_FORM.match(type_name):
        return False
    fail(f"index type {type_name} of a {kind} is not classified")


def runtime(node):
    """True if the expression reads a signal rather than only constants
    and loop variables."""
    if isinstance(node, dict):
        if "constant" in node:
            return False
        kind = node.get("kind")
        if kind == "NamedValue":
            symbol = symbol_of(node)
            return symbol not in constant_symbols and symbol not in loop_variables
        if kind == "HierarchicalValue":
            return True
        return any(runtime(value) for value in node.values())
    if isinstance(node, list):
        return any(runtime(value) for value in node)
    return False


def name_of(node):
    kind = node.get("kind")
    if "constant" in node and kind != "NamedValue":
        return str(node["constant"])
    if kind == "NamedValue":
        return str(node.get("symbol", "?")).split(" ", 1)[-1]
    if kind == "ElementSelect":
        return f"{name_of(node['value'])}[{name_of(node['selector'])}]"
    if kind == "RangeSelect":
        marks = {"IndexedUp": "+:", "IndexedDown": "-:"}.get(node.get("selectionKind"), ":")
        return f"{name_of(node['value'])}[{name_of(node['left'])} {marks} {name_of(node['right'])}]"
    if kind == "MemberAccess":
        return f"{name_of(node['value'])}.{node.get('member', '?').split(' ')[-1]}"
    if kind == "Conversion":
        return f"{node.get('type')}'({name_of(node['operand'])})"
    if kind == "BinaryOp":
        return f"({name_of(node['left'])} {node.get('op')} {name_of(node['right'])})"
    if kind == "Call":
        names = ", ".join(name_of(argument) for argument in node.get("arguments", []))
        return f"{str(node.get('subroutine', '?')).split(' ')[-1]}({names})"
    if kind == "UnaryOp":
        return f"{node.get('op')}({name_of(node['operand'])})"
    return kind or "?"


findings = []
checked  = 0
bodies   = set()


def visit(node, path):
    global checked
    if isinstance(node, dict):
        kind = node.get("kind")
        if kind in ("Instance", "GenerateBlock", "Subroutine") and node.get("name"):
            path = f"{path}.{node['name']}" if path else node["name"]
        if kind == "InstanceBody":
            bodies.add(node.get("name"))
        index = None
        if kind == "ElementSelect":
            index = node["selector"]
        elif kind == "RangeSelect" and node.get("selectionKind") in ("IndexedUp", "IndexedDown"):
            index = node["left"]
        if index is not None:
            checked += 1
            if is_signed(kind, index.get("type", "")) and runtime(index):
                findings.append(f"{path}: {name_of(node)} has the signed index type {index['type']}")
        for value in node.values():
            visit(value, path)
    elif isinstance(node, list):
        for value in node:
            visit(value, path)


visit(root, "")

if top not in bodies:
    fail(f"top instance {top} not found in the AST")
if checked == 0:
    fail("no index expression found in the AST")

# ---------------------------------------------------------------
# Result
# ---------------------------------------------------------------
for finding in sorted(set(findings)):
    print(f"index_sign   {finding}")
if findings:
    fail(f"{len(set(findings))} signed run-time indices in {len(bodies)} module bodies")
print(f"index_sign   pass: {checked} index expressions in {len(bodies)} module bodies, none signed at run time")
