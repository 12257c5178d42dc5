"""Prove one level of the current RTL equal to the RTL of an earlier release.

Both copies are read with the same SRAM and cell models, from equal register
states and with the same inputs. Register correspondence decides when every
register of one copy has a partner that it equals in every cycle. Otherwise
the registers that correspondence could not pair are left free, and SBY
proves the remaining pairs by k-induction or checks them to a bound.
"""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
LEVELS = {"ldpc_dec": [], "bukoba_rx": ["ldpc_dec"]}

EQUIV_CELL = re.compile(r"  cell \$equiv \S+\n    connect \\A (.+)\n    connect \\B (.+)\n    connect \\Y (.+)\n  end\n")
WIRE = re.compile(r"^  wire (?:width (\d+) )?(?:\S+ )*?(\\\S+)$", re.MULTILINE)


def fail(message):
    print(f"rtl-equivalence: {message}")
    sys.exit(1)


def yosys(script, arguments, log):
    command = ["yosys", "-q", "-l", str(log), "-p", " ".join(["tcl", str(HERE / script), *map(str, arguments)])]
    return subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)


def finish(process, log, what):
    if process.wait() != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-15:]
        fail(f"{what} failed, see {log}\n" + "\n".join(tail))


def release_rtl(root, commit, name, folder):
    found = subprocess.run(["git", "-C", str(root), "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        fail(f"commit {commit} of release {name} is not in the checkout at {root}")
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    archive = subprocess.Popen(["git", "-C", str(root), "archive", commit, "rtl"], stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", str(folder)], stdin=archive.stdout, check=True)
    if archive.wait() != 0 or not list((folder / "rtl").glob("*.sv")):
        fail(f"no RTL in commit {commit}")
    return folder / "rtl"


def pair(folder, free, release_name, held_low):
    (folder / "free.txt").write_text("".join(f"{name}\n" for name in free))
    log = folder / ("pair.log" if not free else "pair_free.log")
    finish(yosys("pair.tcl", [folder, folder / "free.txt", release_name, *held_low], log), log, "register pairing")
    unproven = (folder / "unproven.txt").read_text().split()
    passed = "register correspondence: PASS" in (folder / "pair.txt").read_text()
    return passed, unproven


def write_miter(folder, free, mode, depth, timeout):
    """Drive every shared signal from the release copy and assert the
    unproven pairs against the current copy. A register pair is asserted from
    the second cycle on, since the current copy's register is read by nothing
    else in the first. A free register keeps one register in each copy, equal
    only in the first cycle."""
    clocks = dict(line.split() for line in (folder / "gold.clocks").read_text().splitlines())
    text = (folder / "equiv.il").read_text()
    widths = {name: int(width or 1) for width, name in WIRE.findall(text)}
    if text.count("cell $equiv") != len(EQUIV_CELL.findall(text)):
        fail("an equivalence cell has an unexpected form")

    cells = [
        "  wire $initial",
        "  wire $later",
        "  cell $initstate $initial_state",
        "    connect \\Y $initial",
        "  end",
        "  cell $not $after_initial",
        "    parameter \\A_SIGNED 0",
        "    parameter \\A_WIDTH 1",
        "    parameter \\Y_WIDTH 1",
        "    connect \\A $initial",
        "    connect \\Y $later",
        "  end",
    ]

    def compare(name, gold, gate, width, kind, enable):
        index = len(cells)
        cells.extend([
            f"  wire $same{index}",
            f"  cell $eq $compare{index}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gold}",
            f"    connect \\B {gate}",
            f"    connect \\Y $same{index}",
            "  end",
            f"  cell ${kind} \\{name}.{'equal' if kind == 'assert' else 'initial'}",
            f"    connect \\A $same{index}",
            f"    connect \\EN {enable}",
            "  end",
        ])

    asserted = 0

    def replace(match):
        nonlocal asserted
        gold, gate, shared = match.groups()
        if gold != gate:
            register = shared.split(" ")[0][1:] in clocks
            compare(shared[1:].replace(" ", ""), gold, gate, 1, "assert", "$later" if register else "1'1")
            asserted += 1
        return f"  connect {shared} {gold}\n"

    text = EQUIV_CELL.sub(replace, text)
    for name in free:
        gold = f"\\{name}_gold"
        gate = f"\\{name}_gate"
        if gold not in widths or gate not in widths:
            fail(f"free register {name} is not in both copies")
        compare(name, gold, gate, widths[gold], "assume", "$initial")

    end = text.index("\nend\n", text.index("module \\equiv"))
    (folder / "miter.il").write_text(text[:end] + "\n" + "\n".join(cells) + text[end:])

    engine = "z3" if (folder / "wide_sums.txt").read_text().strip() else "yices"
    options = [f"mode {mode}", f"depth {depth}", f"timeout {timeout}"]
    if len(set(clocks.values())) > 1:
        options.append("multiclock on")
    job = ["[options]", *options, "", "[engines]", f"smtbmc {engine}", "",
           "[script]", "read_rtlil miter.il", "hierarchy -top equiv", "opt_merge", "opt_expr", "opt_clean", "",
           "[files]", str(folder / "miter.il"), ""]
    (folder / "equivalence.sby").write_text("\n".join(job))
    return asserted, engine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, required=True, help="folder of the current RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, required=True, help="checkout that holds the release")
    parser.add_argument("--release", required=True, help="commit of the earlier release")
    parser.add_argument("--release-name", required=True, help="name of that release, such as 1.3")
    parser.add_argument("--method", choices=["auto", "correspondence", "induction", "bounded"], default="auto")
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--held-low", nargs="*", default=[], help="inputs held low in both copies")
    arguments = parser.parse_args()

    rtl = arguments.rtl.resolve()
    out = arguments.out.resolve()
    level = arguments.level
    if not list(rtl.glob("*.sv")):
        fail(f"no RTL in {rtl}")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    name = arguments.release_name
    release = release_rtl(arguments.root.resolve(), arguments.release, name, out / "release")

    copies = {"gold": release, "gate": rtl}
    running = {copy: yosys("prepare.tcl", [level, copy, source, out / f"{copy}.il", *LEVELS[level]], out / f"{copy}.log")
               for copy, source in copies.items()}
    described = {"gold": f"the release {name}", "gate": "the current"}
    for copy, process in running.items():
        finish(process, out / f"{copy}.log", f"reading {described[copy]} RTL")

    held = f", {' and '.join(arguments.held_low)} held low" if arguments.held_low else ""
    passed, unproven = pair(out, [], name, arguments.held_low)
    print((out / "pair.txt").read_text(), end="")
    if arguments.method == "correspondence" or (arguments.method == "auto" and passed):
        verdict = "PASS by register correspondence" if passed else "FAIL, register correspondence leaves pairs unproven"
        (out / "verdict.txt").write_text(f"{level} against release {name}: {verdict}{held}\n")
        print(f"rtl-equivalence {level} against release {name}: {verdict}{held}")
        sys.exit(0 if passed else 1)

    registers = {line.split()[0] for line in (out / "gold.clocks").read_text().splitlines()}
    free = [name for name in unproven if name in registers]
    pair(out, free, name, arguments.held_low)
    mode = "bmc" if arguments.method == "bounded" else "prove"
    asserted, engine = write_miter(out, free, mode, arguments.depth, arguments.timeout)
    print(f"miter: {len(free)} registers free, {asserted} bit pairs asserted, smtbmc {engine}")

    with open(out / "sby.log", "w") as log:
        status = subprocess.run(["sby", "-f", "-d", str(out / "sby"), str(out / "equivalence.sby")],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    report = (out / "sby.log").read_text()
    summary = [line.split("summary: ", 1)[1] for line in report.splitlines() if "summary: " in line]
    print("\n".join(f"sby: {line}" for line in summary))
    passed = status == 0 and "DONE (PASS" in report
    counted = f"{len(free)} registers free, {asserted} bit pairs asserted"
    if mode == "prove":
        method = f"k-induction at depth {arguments.depth}"
    else:
        method = f"a bounded check of {arguments.depth} cycles from equal states, not a proof"
    if passed and asserted == 0 and not free:
        verdict = "PASS by register correspondence, which left the miter nothing to check"
    elif passed:
        verdict = f"PASS by {method} ({counted})"
    elif "DONE (FAIL" in report:
        verdict = f"FAIL, counterexample from equal states in {out / 'sby/engine_0/trace.vcd'} ({counted})"
    else:
        verdict = f"FAIL, {method} undecided ({counted})"
    (out / "verdict.txt").write_text(f"{level} against release {name}: {verdict}{held}\n")
    print(f"rtl-equivalence {level} against release {name}: {verdict}{held}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
