#!/usr/bin/env python3
"""Reference model of the gather-scatter combining unit at its ports and registers."""

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

LANES = 16
ELEMENTS = 4096
LINE_ELEMS = 8
BANKS = 4
BOUND_RESET = 0x1000
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def address(base, index):
    return (base + index) % ELEMENTS


def bank_of(addr):
    return (addr // LINE_ELEMS) % BANKS


def line_of(addr):
    return addr // (LINE_ELEMS * BANKS)


@dataclass
class Request:
    store: bool
    tag: int
    base: int
    index: list
    mask: int
    data: list = field(default_factory=lambda: [0] * LANES)


@dataclass
class Result:
    tag: int
    lanes: int
    fault: bool
    data: list
    n: int


def classify(request, bound):
    """Active and faulting lane masks against the bound held at acceptance."""
    active = 0
    faulting = 0
    for lane in range(LANES):
        if not request.mask >> lane & 1:
            continue
        if request.index[lane] < bound:
            active |= 1 << lane
        else:
            faulting |= 1 << lane
    return active, faulting


def issue_cycles(request, active):
    lines = [set() for _ in range(BANKS)]
    for lane in range(LANES):
        if active >> lane & 1:
            addr = address(request.base, request.index[lane])
            lines[bank_of(addr)].add(line_of(addr))
    return max(1, max(len(bank) for bank in lines))


class Unit:
    """Memory, fault record and conflict counter as seen through the ports.

    Requests are applied one at a time in acceptance order. An element that no store
    has written since the model was made reads as None.
    """

    def __init__(self):
        self.memory = [None] * ELEMENTS
        self.fault = 0
        self.conflicts = 0

    def accept(self, request, bound):
        active, faulting = classify(request, bound)
        n = issue_cycles(request, active)
        self.conflicts = (self.conflicts + n - 1) % (1 << 32)

        # first fault since the last clear
        if faulting and not self.fault >> 31:
            lane = (faulting & -faulting).bit_length() - 1
            self.fault = 1 << 31 | lane << 24 | request.tag << 16 | request.index[lane]

        data = [0] * LANES
        for lane in range(LANES):
            if not active >> lane & 1:
                continue
            addr = address(request.base, request.index[lane])
            if request.store:
                # ascending lanes, so the highest lane on an element wins
                self.memory[addr] = request.data[lane]
            else:
                data[lane] = self.memory[addr]
        return Result(request.tag, active, faulting != 0, data, n)

    def clear_fault(self):
        self.fault = 0


def run(requests, beats, bounds):
    """Results of requests given in acceptance order, with the bound held at each acceptance.

    The i-th store data beat belongs to the i-th store, including a store with no active lane.
    """
    unit = Unit()
    stores = iter(beats)
    results = []
    for request, bound in zip(requests, bounds):
        if request.store:
            request.data = next(stores)
        results.append(unit.accept(request, bound))
    return results, unit


# Case files

def numbers(text):
    """Comma list of numbers, with a*count for repeats and a..b for ranges."""
    values = []
    for item in text.split(","):
        if "*" in item:
            value, count = item.split("*")
            values += [int(value, 0)] * int(count, 0)
        elif ".." in item:
            first, last = (int(v, 0) for v in item.split(".."))
            step = 1 if last >= first else -1
            values += list(range(first, last + step, step))
        else:
            values.append(int(item, 0))
    return values


def fields(words):
    return dict(word.split("=", 1) for word in words)


def run_case(path):
    """Run one case file and return a list of failure messages."""
    unit = Unit()
    bound = BOUND_RESET
    last = None
    failures = []
    checks = 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        where = f"{path.name}:{number}"
        command = text[0]
        words = fields(text[1:]) if command in ("load", "store", "expect") else text[1:]

        if command in ("load", "store"):
            index = numbers(words["index"])
            data = numbers(words.get("data", "0*16"))
            if len(index) != LANES or len(data) != LANES:
                failures.append(f"{where}: need 16 indices and 16 data words")
                continue
            request = Request(command == "store", int(words["tag"], 0), int(words["base"], 0),
                              index, int(words["mask"], 0), data)
            last = unit.accept(request, bound)
        elif command == "expect":
            checks += 1
            expected = Result(int(words["tag"], 0), int(words["lanes"], 0), words["fault"] == "1",
                              numbers(words["data"]), int(words["n"], 0))
            if last != expected:
                failures.append(f"{where}: got {format_result(last)}, expected {format_result(expected)}")
        elif command == "bound":
            bound = int(words[0], 0)
        elif command == "clear":
            unit.clear_fault()
        elif command == "fault":
            checks += 1
            if unit.fault != int(words[0], 0):
                failures.append(f"{where}: FAULT reads 0x{unit.fault:08x}, expected {words[0]}")
        elif command == "conflicts":
            checks += 1
            if unit.conflicts != int(words[0], 0):
                failures.append(f"{where}: CONFLICTS reads {unit.conflicts}, expected {words[0]}")
        else:
            failures.append(f"{where}: unknown command {command}")
    return checks, failures


def format_result(result):
    if result is None:
        return "no result"
    data = ",".join("-" if word is None else hex(word) for word in result.data)
    return (f"tag=0x{result.tag:02x} lanes=0x{result.lanes:04x} fault={int(result.fault)} "
            f"n={result.n} data={data}")


def selftest():
    paths = sorted(CASES.glob("*.txt"))
    checks = 0
    failures = []
    for path in paths:
        count, found = run_case(path)
        checks += count
        failures += found
    for failure in failures:
        print(failure)
    if not paths:
        failures.append("no cases")
    verdict = "PASS" if not failures else "FAIL"
    print(f"gsu_model self-test {verdict}: {len(paths)} cases, {checks} checks, {len(failures)} failures")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases")
    parser.add_argument("case", nargs="*", type=pathlib.Path, help="case files to run")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    status = 0
    for path in arguments.case:
        checks, failures = run_case(path)
        for failure in failures:
            print(failure)
        print(f"{path.name}: {checks} checks, {len(failures)} failures")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
