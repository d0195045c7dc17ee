#!/usr/bin/env python3
# Hand-off renaming test

import hashlib
import os
import shutil
import struct
import subprocess
import sys

RENAMES = ["--rename", "sju_tile=sju16_tile", "--rename", "sju_top=sju16_top"]
ABSENT = ["--absent", "sju_tile", "--absent", "sju_top"]

# Every form in which the hand-off files name a level, and names that must stay
SOURCE_TEXT = """module sju_top (clk);
 sju_tile \\g_column[0].g_tile[0].u_tile  (.clk(clk));
library (sju_tile_ss) {
  cell ("sju_tile") {
MACRO sju_tile
  FOREIGN sju_tile 0 0 ;
*DESIGN "sju_top"
*I *12:s_credit_tile[0] I *D sju_tile
  error "sju_top.sdc: unknown mode $mode"
my_sju_tile sju_tiles sju16_tile xsju_top sju_top9
"""
RENAMED_TEXT = """module sju16_top (clk);
 sju16_tile \\g_column[0].g_tile[0].u_tile  (.clk(clk));
library (sju16_tile_ss) {
  cell ("sju16_tile") {
MACRO sju16_tile
  FOREIGN sju16_tile 0 0 ;
*DESIGN "sju16_top"
*I *12:s_credit_tile[0] I *D sju16_tile
  error "sju16_top.sdc: unknown mode $mode"
my_sju_tile sju_tiles sju16_tile xsju_top sju_top9
"""


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", len(payload) + 4, kind, data_type) + payload


def text(kind, value):
    payload = value.encode()
    if len(payload) % 2:
        payload += b"\0"
    return record(kind, 0x06, payload)


def small_gds(tile, top):
    stamp = struct.pack(">12h", 2026, 1, 1, 0, 0, 0, 2026, 1, 1, 0, 0, 0)
    box = struct.pack(">10i", 0, 0, 1000, 0, 1000, 500, 0, 500, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, stamp), text(0x02, "handoff"),
        record(0x03, 0x05, bytes.fromhex("3e4189374bc6a7f0" "3944b82fa09b5a54")),
        record(0x05, 0x02, stamp), text(0x06, tile),
        record(0x08, 0x00), record(0x0D, 0x02, struct.pack(">h", 10)), record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, box), record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x05, 0x02, stamp), text(0x06, top),
        record(0x0A, 0x00), text(0x12, tile), record(0x10, 0x03, struct.pack(">2i", 200, 300)), record(0x11, 0x00),
        record(0x0C, 0x00), record(0x0D, 0x02, struct.pack(">h", 10)), record(0x16, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">2i", 0, 0)), text(0x19, top), record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def sha256(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


class Run:
    def __init__(self, script, work):
        self.script = script
        self.work = work
        self.passed = 0
        self.failed = 0

    def call(self, *arguments):
        result = subprocess.run([sys.executable, self.script, *arguments], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def path(self, name):
        return os.path.join(self.work, name)

    def write(self, name, data):
        with open(self.path(name), "wb") as stream:
            stream.write(data)
        return self.path(name)

    def read(self, name):
        with open(self.path(name), "rb") as stream:
            return stream.read()

    def case(self, name, problem):
        if problem:
            self.failed += 1
            print(f"test-rename-handoff: {name}: FAIL: {problem}")
        else:
            self.passed += 1
            print(f"test-rename-handoff: {name}: pass")


def text_cases(run):
    source = run.write("source.v", SOURCE_TEXT.encode())
    status, output = run.call("copy", *RENAMES, source, run.path("renamed.v"))
    problem = f"exit {status}: {output.strip()}" if status else None
    if not problem and run.read("renamed.v") != RENAMED_TEXT.encode():
        problem = "renamed text differs from the expected text"
    run.case("every form of the names is renamed, other names stay", problem)

    status, output = run.call("check", *ABSENT, run.path("renamed.v"))
    run.case("the check passes on the renamed file", f"exit {status}: {output.strip()}" if status else None)

    status, output = run.call("check", *ABSENT, "--prefix", "case", source)
    expected = ["case: FAIL: source.v holds sju_tile 6 times, first at line 2",
                "case: FAIL: source.v holds sju_top 3 times, first at line 1"]
    missing = [line for line in expected if line not in output.splitlines()]
    problem = None
    if status == 0:
        problem = "the check passed on a file that still holds both names"
    elif missing:
        problem = f"no line '{missing[0]}' in: {output.strip()}"
    run.case("the check fails on a file that still holds the names", problem)

    status, output = run.call("copy", source, run.path("plain.v"))
    same = not status and run.read("plain.v") == run.read("source.v")
    run.case("a copy without renames keeps every byte", None if same else f"exit {status}, or the bytes differ")


def gds_cases(run):
    source = run.write("small.gds", small_gds("sju_tile", "sju_top"))
    status, output = run.call("copy", *RENAMES, source, run.path("renamed.gds"))
    expected = small_gds("sju16_tile", "sju16_top")
    problem = f"exit {status}: {output.strip()}" if status else None
    if not problem and run.read("renamed.gds") != expected:
        problem = "renamed GDS differs from the one written with the new names"
    run.case("GDS structure, reference and text names are renamed and padded", problem)

    status, output = run.call("check", *ABSENT, run.path("renamed.gds"))
    run.case("the check passes on the renamed GDS", f"exit {status}: {output.strip()}" if status else None)

    status, output = run.call("check", *ABSENT, source)
    problem = None
    if status == 0:
        problem = "the check passed on a GDS that still holds both names"
    elif "small.gds holds sju_tile 2 times, first at record 5" not in output:
        problem = f"unexpected message: {output.strip()}"
    run.case("the check fails on a GDS that still holds the names", problem)

    broken = run.write("broken.gds", small_gds("sju_tile", "sju_top")[:-3])
    status, output = run.call("check", *ABSENT, broken)
    run.case("the check fails on a GDS it cannot read", None if status else "a truncated GDS passed")


def folder_cases(run):
    source = run.write("sju_tile_ss.lib", b"library (sju_tile_ss) {\n  cell (\"sju_tile\") {\n")
    folder = run.path("set")
    os.makedirs(folder)
    status, output = run.call("copy", *RENAMES, "--record", source, folder + "/")
    problem = f"exit {status}: {output.strip()}" if status else None
    target = os.path.join(folder, "sju16_tile_ss.lib")
    if not problem and not os.path.isfile(target):
        problem = f"no sju16_tile_ss.lib in the folder, only {sorted(os.listdir(folder))}"
    if not problem:
        with open(os.path.join(folder, "RENAMED.tsv")) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
        if rows != [["sju16_tile_ss.lib", sha256(source), "2"]]:
            problem = f"RENAMED.tsv holds {rows}"
    run.case("a copy into a folder renames the file name and records the source's sum", problem)


def main():
    script = sys.argv[1] if len(sys.argv) > 1 else "scripts/rename_handoff.py"
    work = sys.argv[2] if len(sys.argv) > 2 else "build/rename_case"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    run = Run(script, work)
    text_cases(run)
    gds_cases(run)
    folder_cases(run)
    print(f"{run.passed} passed, {run.failed} failed")
    return 1 if run.failed or not run.passed else 0


if __name__ == "__main__":
    sys.exit(main())
