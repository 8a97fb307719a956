#!/usr/bin/env python3
"""Sources of a mutant's lockstep run beside the RTL: lockstep.py DESIGN_JSON PATCH OUT_DIR [MODEL ...]"""
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

design_file, patch, out = Path(sys.argv[1]), Path(sys.argv[2]).resolve(), Path(sys.argv[3])
models = [Path(name) for name in sys.argv[4:]]
design = json.loads(design_file.read_text())
top = design["top"]
files = [Path(name) for name in design["files"]]
if out.exists():
    shutil.rmtree(out)

# Lines 'Probe: PATH' ahead of the patch name signals below the top. The
# wrapper counts the edges at which the two copies hold different known values
# there, to show that the run reaches the mutant at all.
probes = re.findall(r"^Probe: (\S+)$", patch.read_text().split("\n--- ", 1)[0], re.M)


def defined(paths, kind):
    names = set()
    for path in paths:
        names.update(re.findall(rf"^\s*{kind}\s+(\w+)", path.read_text(), re.M))
    return names


# The mutant gets its own copy of the SRAM models, modules and packages renamed,
# so that a testbench that counts the reads of the memories it finds sees only
# the reference's.
model_modules = defined(models, "module")
model_packages = defined(models, "package")


def copy(side):
    """The RTL under OUT_DIR/SIDE/rtl, patched for the mutant, with each module renamed SIDE_NAME"""
    folder = out / side
    (folder / "rtl").mkdir(parents=True)
    for name in files:
        shutil.copy(name, folder / "rtl" / name.name)
    if side == "mutant":
        subprocess.run(["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p1", "-d", str(folder),
                        "-i", str(patch)], check=True)
    copies = [folder / "rtl" / name.name for name in files]
    modules = defined(copies, "module")
    if top not in modules:
        sys.exit(f"{design_file}: no module {top} in its files")
    renamed = modules
    if side == "mutant" and models:
        (folder / "models").mkdir()
        for name in models:
            shutil.copy(name, folder / "models" / name.name)
        copies += [folder / "models" / name.name for name in models]
        renamed = modules | model_modules | model_packages
    pattern = re.compile(r"\b(" + "|".join(sorted(renamed)) + r")\b")
    for path in copies:
        path.write_text(pattern.sub(side + r"_\1", path.read_text()))
    return copies


reference = copy("reference")
mutant = copy("mutant")

# Ports and parameters of the top, from its ANSI header
headers = [found.group(1) for path in reference
           for found in [re.search(rf"^\s*module\s+reference_{top}\b(.*?)\);", path.read_text(), re.M | re.S)]
           if found]
if len(headers) != 1:
    sys.exit(f"cannot find the header of {top}")
header = headers[0]
parameters = re.findall(r"parameter\s+(\w+)\s*=\s*([^,\n)]+?)\s*[,\n)]", header)
ports = []
for line in header[header.index("(", header.index(")") if parameters else 0) + 1:].splitlines():
    line = re.sub(r"//.*", "", line).strip().rstrip(",")
    if not line:
        continue
    found = re.fullmatch(r"(input|output|inout)\s+(?:wire|reg|logic)?\s*(\[[^\]]+\])?\s*(\w+)", line)
    if not found:
        sys.exit(f"cannot read the port declaration '{line}' of {top}")
    direction, width, name = found.groups()
    ports.append((direction, f"{width} " if width else "", name))
outputs = [(width, name) for direction, width, name in ports if direction == "output"]
if not outputs:
    sys.exit(f"{top} has no outputs to compare")
clocks = [clock["port"] for clock in design["clocks"]]


def instance(side):
    connections = [f"    .{name}({'mutant_' if side == 'mutant' and direction == 'output' else ''}{name})"
                   for direction, width, name in ports]
    overrides = f" #({', '.join(f'.{name}({name})' for name, _ in parameters)})" if parameters else ""
    return f"  {side}_{top}{overrides} {side} (\n" + ",\n".join(connections) + "\n  );\n"


checks = "".join(f"""\
    if ({name} !== mutant_{name}) begin
      $display("LOCKSTEP FAIL at %0.3f ns, %s edge %0d: {name} is %h, %h in the mutant",
               $realtime, clock, edge_count, {name}, mutant_{name});
      differed = 1'b1;
    end
""" for width, name in outputs)
checks += "".join(f"""\
    if (reference.{path} !== mutant.{path} && !$isunknown({{reference.{path}, mutant.{path}}}))
      probe{index}_edges = probe{index}_edges + 1;
""" for index, path in enumerate(probes))

# The outputs are compared 1 ps after every edge of each clock, once zero-delay
# logic has settled.
samplers = "".join(f"""\
  always @({clock}) begin
    #0.001;
    {clock}_edges = {clock}_edges + 1;
    compare("{clock}", {clock}_edges);
  end

""" for clock in clocks)

parameter_list = "#(\n" + ",\n".join(f"  parameter {name} = {value}" for name, value in parameters) + "\n) " \
    if parameters else ""
wrapper = f"""\
`timescale 1ns/1ps
`default_nettype none

// {top} from two copies of its RTL, the second one patched by {patch.name}
module {top} {parameter_list}(
{",".join(f"{chr(10)}  {direction} wire {width}{name}" for direction, width, name in ports)[1:]}
);

{"".join(f"  wire {width}mutant_{name};{chr(10)}" for width, name in outputs)}
{instance("reference")}
{instance("mutant")}
{"".join(f"  longint unsigned {clock}_edges = 0;{chr(10)}" for clock in clocks)}\
{"".join(f"  longint unsigned probe{index}_edges = 0;{chr(10)}" for index, _ in enumerate(probes))}\
  bit differed = 1'b0;

  task automatic compare(input string clock, input longint unsigned edge_count);
    if (differed)
      return;
{checks}\
    if (differed) begin
      $error("outputs of the mutant differ");
      $finish;
    end
  endtask

{samplers}\
  final begin
{"".join(f'    $display("probe {path} differed at %0d edges", probe{index}_edges);{chr(10)}'
         for index, path in enumerate(probes))}\
    if (!differed && {" && ".join(f"{clock}_edges > 0" for clock in clocks)})
      $display("LOCKSTEP PASS: {len(outputs)} outputs equal after {" and ".join(f"%0d {clock}" for clock in clocks)} edges",
               {", ".join(f"{clock}_edges" for clock in clocks)});
  end

endmodule

`default_nettype wire
"""
(out / f"{top}_lockstep.v").write_text(wrapper)

# Sources, and one arguments file a bench run, with the first clock's period
# added as the sign-off command adds it
bench = design["bench"]
sources = [Path(name) for name in bench["files"]] + [out / f"{top}_lockstep.v"] + reference + mutant
(out / "sources.txt").write_text("".join(f"{path.resolve()}\n" for path in sources))
includes = [f"+incdir+{Path(folder).resolve()}" for folder in design["inc"] + bench["inc"]]
(out / "runs").mkdir()
for plusargs in bench["plusargs"]:
    words = includes + plusargs.split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    # A run is named after its plusargs, with any folder in them flattened
    name = ",".join(word.lstrip("+") for word in plusargs.split()).replace("/", "_")
    (out / "runs" / f"{name}.f").write_text("".join(f"{word}\n" for word in words))
print(f"{out}: {len(files)} files in each copy, {len(outputs)} outputs compared, {len(bench['plusargs'])} runs")
