#!/usr/bin/env python3
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

RUN_LIMIT = 3 * 3600                    # seconds for each group
TOP = "sittang_demap_stack"


# TABLE GROUPS
# The kit's runner splits the main deck into its tables, named after the rule files. Three
# groups of about equal time run side by side: the front end, the back end with the pin,
# forbidden-layer and grid tables, and the angle table, which alone takes a third of the time.
def table_groups(decks):
    def tables(folder):
        return ["_".join(os.path.basename(path)[:-4].split("_")[2:]) for path in sorted(glob.glob(f"{decks}/{folder}/*.drc"))]

    geometry = tables("geometry")
    return {"front": tables("feol"),
            "back": tables("beol") + tables("pin") + tables("forbidden") + [name for name in geometry if name != "angle"],
            "angle": [name for name in geometry if name == "angle"]}


def run_group(name, tables, deck, stack_gds, work):
    report = os.path.join(work, f"{name}.lyrdb")
    log = os.path.join(work, f"{name}.log")
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(stack_gds)}", "-rd", f"topcell={TOP}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"log={os.path.abspath(log)}",
               "-rd", "run_mode=deep", "-rd", "threads=1", "-rd", f"tables={' '.join(tables)}",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true"]
    with open(os.path.join(work, f"{name}.cmd"), "w") as output:
        output.write(" ".join(command) + "\n")
    start = time.time()
    try:
        with open(os.path.join(work, f"{name}.stdout"), "w") as output:
            done = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
    except subprocess.TimeoutExpired:
        return f"ran past {RUN_LIMIT} s"
    if done.returncode:
        return f"klayout exited with {done.returncode}, see {work}/{name}.stdout"
    if not os.path.isfile(log) or not any("KLayout DRC run for tables" in line and "completed" in line for line in open(log)):
        return f"the deck did not finish, see {log}"
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"no readable report: {error}"
    rules = [category.findtext("name") for category in root.findall("./categories/category")]
    if not rules or root.find("./items") is None:
        return f"{report} lists no rules"
    markers = []
    for item in root.findall("./items/item"):
        rule = (item.findtext("category") or "?").strip("'")
        cell = (item.findtext("cell") or "?").split(":")[0]
        markers += [(rule, cell)] * int(item.findtext("multiplicity") or 1)
    return {"rules": rules, "markers": markers, "seconds": time.time() - start}


# KIT SRAMS
# Sign-off takes the kit's SRAMs as black boxes and checks only the metal around them, so a
# marker in a cell that is used inside the SRAMs alone is listed apart. A marker between an SRAM
# and the block's own shapes lies in a cell above the SRAM and still counts.
def sram_cells(stack_gds, names):
    layout = db.Layout()
    layout.read(stack_gds)
    macros = [layout.cell(name) for name in names if layout.cell(name) is not None]
    inside = set()
    for macro in macros:
        inside.add(macro.name)
        inside.update(layout.cell(index).name for index in macro.called_cells())
    outside = set()
    pending = [layout.cell(TOP)]
    while pending:
        cell = pending.pop()
        for index in cell.each_child_cell():
            child = layout.cell(index)
            if child.name not in outside and child.name not in inside:
                outside.add(child.name)
                pending.append(child)
    return inside - outside, len(macros)


def main(stack_gds, work):
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc")
    deck = os.path.join(decks, "ihp-sg13g2.drc")
    for path, what in ((deck, "the kit's DRC deck"), (stack_gds, "the stacked layout")):
        if not os.path.isfile(path):
            print(f"seam_drc: FAIL: {what} {path} is missing")
            return 1
    if shutil.which("klayout") is None:
        print("seam_drc: FAIL: klayout is not on the PATH")
        return 1
    groups = table_groups(os.path.join(decks, "rule_decks"))
    if not all(groups.values()):
        print(f"seam_drc: FAIL: no tables found for {[name for name, tables in groups.items() if not tables]}")
        return 1
    os.makedirs(work, exist_ok=True)

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(groups)) as pool:
        futures = {name: pool.submit(run_group, name, tables, deck, stack_gds, work) for name, tables in groups.items()}
        results = {name: future.result() for name, future in futures.items()}
    elapsed = time.time() - start
    failed = [f"{name}: {result}" for name, result in results.items() if isinstance(result, str)]
    if failed:
        print("\n".join(f"seam_drc: FAIL: {text}" for text in failed))
        return 1

    # MARKERS
    srams, macros = sram_cells(stack_gds, os.environ.get("SRAM_NAMES", "").split())
    if macros == 0:
        print("seam_drc: FAIL: none of the SRAMs in SRAM_NAMES is in the layout")
        return 1
    rules = sum(len(result["rules"]) for result in results.values())
    counted, apart = {}, {}
    for result in results.values():
        for rule, cell in result["markers"]:
            tally = apart if cell in srams else counted
            tally[(rule, cell)] = tally.get((rule, cell), 0) + 1
    for name, result in results.items():
        print(f"{name}: {len(groups[name])} tables, {len(result['rules'])} rules, {len(result['markers'])} markers, {result['seconds'] / 60:.1f} minutes")
    for (rule, cell), count in sorted(apart.items()):
        print(f"note: {rule}: {count} markers in {cell}, inside the kit's SRAMs")
    for (rule, cell), count in sorted(counted.items()):
        print(f"FAIL: {rule}: {count} markers in {cell}")
    total = sum(counted.values())
    print(f"seam_drc: {rules} rules on {TOP} in {elapsed / 60:.1f} minutes, {total} markers"
          f" and {sum(apart.values())} inside the kit's SRAMs")
    if total:
        print(f"seam_drc: FAIL: {total} markers, see {work}")
        return 1
    print("seam_drc: no marker")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: seam_drc.py STACK.gds WORK_DIR")
    sys.exit(main(*sys.argv[1:]))
