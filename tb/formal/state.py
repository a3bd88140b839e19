import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$ff", "$anyinit"}
MACRO_MEMORY = ".u_macro.memory"

netlist, top, include, share = sys.argv[1:5]
qualified = set(sys.argv[5:])
module = json.load(open(netlist))["modules"][top]

# REGISTERS
def register(cell_name):
    match = re.fullmatch(r"\$driver\$(gold|gate)\.(.+)|\$memory\\(gold|gate)\.(.+)\$\d+", cell_name)
    if not match and ("gold." in cell_name or "gate." in cell_name):
        sys.exit(f"state: register {cell_name} has no name")
    if not match:
        return None, None
    return match.group(1) or match.group(3), match.group(2) or match.group(4)

copies = {"gold": set(), "gate": set()}
memories = set()
for cell_name, cell in module["cells"].items():
    if cell["type"] in FLOPS:
        copy, name = register(cell_name)
        if copy:
            copies[copy].add(name)
    elif cell["type"].startswith("$mem"):
        memories.add(cell["parameters"]["MEMID"].lstrip("\\"))
if copies["gold"] != copies["gate"]:
    sys.exit("state: registers differ between the copies: "
             + ", ".join(sorted(copies["gold"] ^ copies["gate"])))
registers = sorted(copies["gold"])

unknown = qualified - set(registers)
if unknown:
    sys.exit("state: no register " + ", ".join(sorted(unknown)))

# MACRO MEMORIES
# The gate copy reads each macro's array from the gold copy and its own writes are dropped, so
# the two copies' writes are asserted equal instead. The arrays then stay equal without being
# mapped to flops.
macros = sorted(memory[5:-len(MACRO_MEMORY)] for memory in memories
                if memory.startswith("gold.") and memory.endswith(MACRO_MEMORY))
others = sorted(memory for memory in memories if not memory.endswith(MACRO_MEMORY))
if others:
    sys.exit("state: memories left unmapped: " + ", ".join(others))
for path in macros:
    if "gate." + path + MACRO_MEMORY not in memories:
        sys.exit(f"state: macro {path} has no counterpart in the gate copy")

with open(include, "w") as out:
    out.write("always_comb begin\n")
    for name in registers:
        out.write(f"  if (tie) assume (gold.{name} == gate.{name});\n")
        if name not in qualified:
            out.write(f"  if (check) assert (gold.{name} == gate.{name});\n")
    for path in macros:
        gold = f"gold.{path}.u_macro"
        gate = f"gate.{path}.u_macro"
        out.write(f"  if (check) assert (({gold}.ce_in && {gold}.we_in) == ({gate}.ce_in && {gate}.we_in));\n")
        out.write(f"  if (check && {gold}.ce_in && {gold}.we_in) assert ({gold}.addr_in == {gate}.addr_in"
                  f" && {gold}.wd_in == {gate}.wd_in);\n")
    out.write("end\n")

# Brackets in a selection pattern would form a character class, so each matches as any character.
with open(share, "w") as out:
    for path in macros:
        pattern = f"*gate.{path}{MACRO_MEMORY}".replace("[", "?").replace("]", "?")
        out.write(f'setparam -set MEMID "\\gold.{path}{MACRO_MEMORY}" t:$memrd* r:MEMID={pattern} %i\n')
        out.write(f"delete t:$memwr* r:MEMID={pattern} %i\n")

print(f"state: {len(registers)} registers tied, {len(registers) - len(qualified)} asserted equal, "
      f"{len(macros)} macros shared")
