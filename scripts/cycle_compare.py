#!/usr/bin/env python3
"""Every output port of two revisions, cycle by cycle, over every run of a bench."""

import argparse
import filecmp
import itertools
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODELS = [Path("tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"), Path("tests/models/sky130_fd_sc_hd__sdlclkp_1.v")]
TRACE_MODULE = Path("tests/compare/port_trace.sv")
INPUT_MODULE = Path("tests/compare/port_inputs.sv")
REPLAY_MODULE = Path("tests/compare/port_replay.sv")
REPLAY_TOP = "port_replay"
RANGES_SHOWN = 6


class CompareError(Exception):
    pass


class Revision:
    def __init__(self, text, replacements):
        name, _, design = text.partition("=")
        if not name or not design:
            raise CompareError(f"revision {text!r} is not NAME=DESIGN.json")
        self.name = name
        files = [Path(path) for path in json.loads(Path(design).read_text())["files"]]
        for old, new in replacements:
            if old not in files:
                raise CompareError(f"{name}: {old} is not in {design}")
            at = files.index(old)
            files[at:at + 1] = new
        self.files = files


def replacement(text):
    old, _, new = text.partition("=")
    if not old or not new:
        raise argparse.ArgumentTypeError(f"{text!r} is not OLD=NEW[,NEW]")
    return Path(old), [Path(path) for path in new.split(",")]


class Expectation:
    """A read whose data may differ under a mask: VALUE or * for each revision."""

    def __init__(self, text):
        try:
            address, name, mask, value_a, value_b = text.split(",")
            self.address = int(address, 0)
            self.name = name
            self.mask = int(mask, 0)
            self.values = [None if value == "*" else int(value, 0) for value in (value_a, value_b)]
        except ValueError:
            raise argparse.ArgumentTypeError(f"{text!r} is not ADDRESS,NAME,MASK,A,B")

    def matches(self, data_a, data_b):
        if "x" in data_a + data_b or "z" in data_a + data_b:
            return False
        word_a, word_b = int(data_a, 2), int(data_b, 2)
        if (word_a ^ word_b) & ~self.mask:
            return False
        return all(value is None or word & self.mask == value for word, value in zip((word_a, word_b), self.values))


def run_name(plusargs):
    words = [word.lstrip("+").replace("tests/cases/", "") for word in plusargs.split()]
    return ",".join(words)


def simulate(simulator, top, files, plusargs, folder, name, timeout):
    """Exit code and log lines of one simulation, which writes NAME.trace and NAME.inputs."""
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CompareError(f"missing {', '.join(missing)}")
    file_list, log = folder / f"{name}.f", folder / f"{name}.log"
    trace, inputs = folder / f"{name}.trace", folder / f"{name}.inputs"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in files))
    command = shlex.split(simulator) + ["--top", top, "-f", str(file_list)] + shlex.split(plusargs) + \
        [f"+port_trace={trace.resolve()}", f"+port_inputs={inputs.resolve()}"]
    (folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
    trace.unlink(missing_ok=True)
    inputs.unlink(missing_ok=True)
    try:
        with open(log, "w") as output:
            finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CompareError(f"time-out after {timeout} s, see {log}")
    except OSError as error:
        raise CompareError(f"the simulator did not start: {error}")
    return finished.returncode, log.read_text(errors="replace").splitlines()


def play_bench(simulator, top, files, plusargs, folder, name, timeout):
    returncode, lines = simulate(simulator, top, files, plusargs, folder, name, timeout)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts:
        raise CompareError(f"no BENCH line (exit {returncode}), see {folder / name}.log")
    if returncode != 0 and verdicts[-1] == "BENCH PASS":
        raise CompareError(f"exit {returncode} after BENCH PASS, see {folder / name}.log")
    return verdicts[-1]


def replay(simulator, files, source, folder, name, timeout):
    returncode, lines = simulate(simulator, REPLAY_TOP, files, f"+port_replay={shlex.quote(str(source.resolve()))}",
                                 folder, name, timeout)
    failures = [line for line in lines if line.startswith("REPLAY FAIL")]
    if failures or returncode != 0 or not any(line.startswith("REPLAY END ") for line in lines):
        raise CompareError(f"the replay of {source.name} into {name} stopped (exit {returncode}"
                           f"{', ' + failures[0] if failures else ''}), see {folder / name}.log")


def input_lines(path):
    """Lines of an input record. Those of time 0 come as the values they end with, sorted by port,
    because a replay sets its ports from unknown there and records them once more. A line that
    repeats its port's value is left out: the bench drove the port away and back within one time
    step, which a replay cannot repeat, and the replayed trace must still equal the bench's."""
    if not path.is_file():
        raise CompareError(f"no input record {path}")
    start = {}
    values = {}
    last = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}")
            last = fields[1]
            if start is not None and fields[0] == "0":
                start[fields[1]] = fields[2]
                values[fields[1]] = fields[2]
                continue
            if start is not None:
                yield from (f"0 {port} {value}" for port, value in sorted(start.items()))
                start = None
            if fields[1] != "end" and values.get(fields[1]) == fields[2]:
                continue
            values[fields[1]] = fields[2]
            yield line.rstrip("\n")
    if start:
        yield from (f"0 {port} {value}" for port, value in sorted(start.items()))
    if last != "end":
        raise CompareError(f"{path} was cut off (no end line)")


def input_difference(path_a, path_b):
    """The first pair of lines where two input records part, or None."""
    for line_a, line_b in itertools.zip_longest(input_lines(path_a), input_lines(path_b), fillvalue="- end"):
        if line_a != line_b:
            return line_a, line_b
    return None


def first_parting(path_a, path_b):
    """The first line number where two files differ, or None."""
    if filecmp.cmp(path_a, path_b, shallow=False):
        return None
    with open(path_a) as lines_a, open(path_b) as lines_b:
        for number, (line_a, line_b) in enumerate(itertools.zip_longest(lines_a, lines_b), 1):
            if line_a != line_b:
                return number
    return None


def apart_text(names, lines):
    fields = [line.split() for line in lines]
    times = [int(words[0]) for words in fields if words[0].isdigit()]
    changes = ", ".join(f"{name} ends" if words[1:2] == ["end"] else f"{name} {' '.join(words[1:])}"
                        for name, words in zip(names, fields))
    return f"{min(times) / 1000:.3f} ns ({changes})"


def read_trace(path):
    """Header, core and register lines of a trace, each as (cycle, ns, stimulus, values)."""
    if not path.is_file():
        raise CompareError(f"no trace {path}")
    headers = {}
    streams = {"c": [], "r": []}
    ended = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            kind = line[:1]
            if kind in streams and ended is None:
                head, bar, values = line.rstrip("\n").partition(" | ")
                fields = head.split(" ", 3)
                if not bar or len(fields) != 4:
                    raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}")
                streams[kind].append((int(fields[1]), fields[2], fields[3], values))
            elif line.startswith("# "):
                words = line[2:].split()
                headers["c" if words[0] == "clk" else "r"] = words
            elif line.startswith("end ") and ended is None:
                ended = line.split()[1:]
            else:
                raise CompareError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if ended is None:
        raise CompareError(f"{path} was cut off (no end line)")
    if [len(streams["c"]), len(streams["r"])] != [int(count) for count in ended]:
        raise CompareError(f"{path}: the end line counts {' and '.join(ended)} cycles, the trace holds "
                           f"{len(streams['c'])} and {len(streams['r'])}")
    if set(headers) != {"c", "r"} or any("|" not in words for words in headers.values()):
        raise CompareError(f"{path} lacks a header line")
    return headers, streams


def port_names(header):
    return header[header.index("|") + 1:]


def value_text(bits):
    if not set(bits) <= set("01xz"):
        return bits
    if any(bit in "xz" for bit in bits):
        return f"{len(bits)}'b{bits}"
    if len(bits) == 1:
        return bits
    return f"0x{int(bits, 2):0{(len(bits) + 3) // 4}x}"


def unknown_note(bits_a, bits_b, names):
    if not set(bits_a + bits_b) <= set("01xz"):
        return ""
    unknown = [name for name, bits in zip(names, (bits_a, bits_b)) if any(bit in "xz" for bit in bits)]
    if len(unknown) == 1:
        return f" (unknown in {unknown[0]} only)"
    return " (unknown in both)" if unknown else ""


def ranges(cycles):
    spans = []
    for cycle in cycles:
        if spans and cycle == spans[-1][1] + 1:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle])
    return [f"{low}" if low == high else f"{low}-{high}" for low, high in spans]


class Differences:
    def __init__(self, run, names, limit):
        self.run = run
        self.names = names
        self.limit = limit
        self.count = 0
        self.first = {}
        self.shown = []

    def add(self, clock, cycle, ns, port, value_a, value_b, note=""):
        self.count += 1
        self.first.setdefault(port, (clock, cycle))
        if len(self.shown) < self.limit:
            self.shown.append(f"DIFF {self.run}: {clock} cycle {cycle} ({ns} ns): {port} {self.names[0]} "
                              f"{value_text(value_a)}, {self.names[1]} {value_text(value_b)}"
                              f"{unknown_note(value_a, value_b, self.names)}{note}")


def compare_core(lines_a, lines_b, ports, differences):
    for (cycle, ns, stimulus_a, values_a), (_, _, stimulus_b, values_b) in zip(lines_a, lines_b):
        if stimulus_a != stimulus_b:
            differences.add("clk", cycle, ns, "rst_n (stimulus)", stimulus_a, stimulus_b)
        if values_a != values_b:
            for port, bits_a, bits_b in zip(ports, values_a.split(), values_b.split()):
                if bits_a != bits_b:
                    differences.add("clk", cycle, ns, port, bits_a, bits_b)


def compare_register(lines_a, lines_b, ports, expectations, differences):
    """reg_rdata may differ as expected while it carries a read of an expected address."""
    acknowledge = ports.index("reg_ack")
    read_data = ports.index("reg_rdata")
    carried = set()
    request = None
    reads = {expected.address: [] for expected in expectations}
    expected_cycles = {expected.address: [] for expected in expectations}
    by_address = {expected.address: expected for expected in expectations}

    for (cycle, ns, stimulus_a, values_a), (_, _, stimulus_b, values_b) in zip(lines_a, lines_b):
        if stimulus_a != stimulus_b:
            differences.add("clk_reg", cycle, ns, "rst_reg_n reg_req reg_write reg_addr (stimulus)",
                            stimulus_a.replace(" ", ""), stimulus_b.replace(" ", ""))
        reset_n, req, write, address = stimulus_a.split()
        fields_a, fields_b = values_a.split(), values_b.split()
        ack = fields_a[acknowledge] == "1" and fields_b[acknowledge] == "1"

        # Which read reg_rdata carries. The bench moves its inputs at the falling edge, so the
        # line of an acknowledge may already show the next request, and the request that is
        # acknowledged is the one held before it.
        if ack:
            if request is None:
                carried = {None}
            elif request[0] == "0":
                carried = {request[1]}
                if request[1] in reads:
                    reads[request[1]].append(cycle)
            request = None
        # A port reset may cut a read off after it has loaded reg_rdata. It acts two edges
        # after the pin falls, so the request may still be acknowledged.
        if reset_n != "1" and request and request[0] == "0":
            carried.add(request[1])
        if req == "1":
            request = (write, int(address, 2) if set(address) <= {"0", "1"} else None)

        if values_a == values_b:
            continue
        for index, (port, bits_a, bits_b) in enumerate(zip(ports, fields_a, fields_b)):
            if bits_a == bits_b:
                continue
            if index == read_data:
                match = [by_address[address] for address in carried if address in by_address
                         and by_address[address].matches(bits_a, bits_b)]
                if match:
                    expected_cycles[match[0].address].append(cycle)
                    continue
                what = ", ".join("unknown" if address is None else f"0x{address:02x}" for address in sorted(
                    carried, key=lambda item: -1 if item is None else item)) or "none yet"
                differences.add("clk_reg", cycle, ns, port, bits_a, bits_b, f", carrying a read of {what}")
            else:
                differences.add("clk_reg", cycle, ns, port, bits_a, bits_b)
    return reads, expected_cycles


def first_output(stream, ports):
    """The clk cycle of the first out_valid, or None."""
    valid = ports.index("out_valid")
    for cycle, _, _, values in stream:
        if values.split()[valid] == "1":
            return cycle
    return None


def compare_run(run, traces, names, expectations, limit):
    headers_a, streams_a = read_trace(traces[0])
    headers_b, streams_b = read_trace(traces[1])
    if headers_a != headers_b:
        raise CompareError("the two traces have different headers")
    differences = Differences(run, names, limit)

    compare_core(streams_a["c"], streams_b["c"], port_names(headers_a["c"]), differences)
    reads, expected_cycles = compare_register(streams_a["r"], streams_b["r"], port_names(headers_a["r"]),
                                              expectations, differences)
    for clock, kind in (("clk", "c"), ("clk_reg", "r")):
        length_a, length_b = len(streams_a[kind]), len(streams_b[kind])
        if length_a != length_b:
            differences.add(clock, min(length_a, length_b), "-", "run length", f"{length_a} cycles",
                            f"{length_b} cycles")
    first_valid = [first_output(streams["c"], port_names(headers_a["c"])) for streams in (streams_a, streams_b)]
    return differences, reads, expected_cycles, len(streams_a["c"]), len(streams_a["r"]), first_valid


def report_expected(label, folder, suffix, expectations, reads, expected_cycles):
    for expected in expectations:
        cycles = expected_cycles[expected.address]
        read_cycles = reads[expected.address]
        if not read_cycles:
            print(f"EXPECTED {label}: {expected.name}: no read of 0x{expected.address:02x} in this run")
            continue
        spans = ranges(cycles)
        shown = ", ".join(spans[:RANGES_SHOWN]) + (f" and {len(spans) - RANGES_SHOWN} more" if len(spans) >
                                                   RANGES_SHOWN else "")
        print(f"EXPECTED {label}: {expected.name}: {len(read_cycles)} reads of 0x{expected.address:02x}, "
              f"reg_rdata differs as expected in {len(cycles)} clk_reg cycles ({shown or 'none'})")
        (folder / f"expected_{expected.name}{suffix}.txt").write_text(
            f"reads acknowledged at clk_reg cycles {' '.join(map(str, read_cycles))}\n"
            f"reg_rdata differs in clk_reg cycles {' '.join(spans)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Where the bench drives the two revisions apart, "
                                     "because it reacts to a read that may differ, the inputs of each are replayed "
                                     "into both and the revisions are compared on each set.")
    parser.add_argument("--simulator", required=True, help="the four-state simulator's command")
    parser.add_argument("--bench", required=True, help="design file whose bench and runs are played")
    parser.add_argument("--a", required=True, help="NAME=DESIGN.json of the revision under test")
    parser.add_argument("--b", required=True, help="NAME=DESIGN.json of the reference revision")
    parser.add_argument("--replace-a", type=replacement, action="append", default=[], metavar="OLD=NEW[,NEW]",
                        help="put other files in place of one of the first revision's")
    parser.add_argument("--expect-read", type=Expectation, action="append", default=[],
                        metavar="ADDRESS,NAME,MASK,A,B",
                        help="reads of ADDRESS may differ in the bits of MASK alone, where those bits read A in "
                             "the first revision and B in the second (* for any value)")
    parser.add_argument("--only", action="append", default=[], help="play only the runs with these plusargs")
    parser.add_argument("--plusargs", default="", help="added to every run of both revisions, such as a clock period")
    parser.add_argument("--out", required=True)
    parser.add_argument("--shown", type=int, default=10, help="differences shown per run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per simulation")
    args = parser.parse_args()

    try:
        bench = json.loads(Path(args.bench).read_text())["bench"]
        revisions = [Revision(args.a, args.replace_a), Revision(args.b, [])]
        runs = [plusargs for plusargs in bench["plusargs"] if not args.only or plusargs in args.only]
        unknown = set(args.only) - set(bench["plusargs"])
        if unknown or not runs:
            raise CompareError(f"no such run in {args.bench}: {', '.join(sorted(unknown)) or 'none selected'}")
        if len({revision.name for revision in revisions}) != 2:
            raise CompareError("the two revisions need names of their own")
        addresses = [expected.address for expected in args.expect_read]
        if len(set(addresses)) != len(addresses):
            raise CompareError("at most one --expect-read per address")
    except (OSError, ValueError, KeyError, CompareError) as error:
        print(f"FAIL cycle compare: {error}")
        sys.exit(1)
    names = [revision.name for revision in revisions]
    bench_files = [TRACE_MODULE, INPUT_MODULE] + MODELS
    tail_files = [Path(path) for path in bench["files"]]

    failed = []
    replayed = 0
    bench_passes = dict.fromkeys(names, 0)
    started = time.monotonic()
    for plusargs in runs:
        run = run_name(plusargs)
        folder = Path(args.out) / run
        plusargs = f"{plusargs} {args.plusargs}".strip()
        folder.mkdir(parents=True, exist_ok=True)
        run_started = time.monotonic()
        try:
            verdicts = []
            for revision in revisions:
                verdicts.append(play_bench(args.simulator, bench["top"], bench_files + revision.files + tail_files,
                                           plusargs, folder, revision.name, args.timeout))
                bench_passes[revision.name] += verdicts[-1] == "BENCH PASS"

            # The bench reacts to what it reads, so a difference that is allowed can still change
            # what it drives next. Then the two revisions are compared on the inputs of each in
            # turn, replayed, after the replay into the revision that made them has repeated its
            # bench run exactly.
            apart = input_difference(folder / f"{names[0]}.inputs", folder / f"{names[1]}.inputs")
            if apart is None:
                sides = [("", [folder / f"{name}.trace" for name in names])]
            else:
                replayed += 1
                print(f"APART {run}: the bench drove {names[0]} and {names[1]} apart at {apart_text(names, apart)}; "
                      f"the inputs of each are replayed into both")
                sides = []
                for source in names:
                    record = folder / f"{source}.inputs"
                    for revision in revisions:
                        target = f"{revision.name}_on_{source}"
                        replay(args.simulator, bench_files + revision.files + [REPLAY_MODULE], record, folder, target,
                               args.timeout)
                        moved = input_difference(record, folder / f"{target}.inputs")
                        if moved:
                            raise CompareError(f"the replay into {revision.name} did not repeat the inputs of {source} "
                                               f"at {apart_text([source, target], moved)}")
                        (folder / f"{target}.inputs").unlink()
                    parted = first_parting(folder / f"{source}.trace", folder / f"{source}_on_{source}.trace")
                    if parted:
                        raise CompareError(f"the replay of its own inputs into {source} does not repeat the trace "
                                           f"of its bench run from line {parted}")
                    sides.append((f" on {source} inputs", [folder / f"{name}_on_{source}.trace" for name in names]))
            results = [(where, *compare_run(f"{run}{where}", traces, names, args.expect_read, args.shown))
                       for where, traces in sides]
        except (OSError, ValueError, CompareError) as error:
            print(f"FAIL {run}: {error}")
            failed.append(run)
            continue

        seconds = time.monotonic() - run_started
        parts = []
        for where, differences, reads, expected_cycles, core_cycles, reg_cycles, first_valid in results:
            for line in differences.shown:
                print(line)
            report_expected(f"{run}{where}", folder, where.replace(" ", "_"), args.expect_read, reads,
                            expected_cycles)
            lead = f"{where.strip()}, " if where else ""
            if differences.count:
                firsts = ", ".join(f"{port} at {clock} cycle {cycle}"
                                   for port, (clock, cycle) in differences.first.items())
                parts.append(f"{lead}{differences.count} differences over {core_cycles} clk and {reg_cycles} "
                             f"clk_reg cycles; first {firsts}")
            else:
                but = " but for the expected reads" if any(expected_cycles.values()) else ""
                parts.append(f"{lead}{core_cycles} clk and {reg_cycles} clk_reg cycles alike{but}")
            # The output's latency: where the streams are alike cycle by cycle, the first pixel
            # leaves in the same cycle and nothing is added.
            if first_valid[0] is None or first_valid[1] is None:
                none = " and ".join(name for name, first in zip(names, first_valid) if first is None)
                parts.append(f"{lead}no out_valid in {none}")
            else:
                added = first_valid[0] - first_valid[1]
                parts.append(f"{lead}first out_valid at clk cycle {first_valid[0]} in {names[0]} and "
                             f"{first_valid[1]} in {names[1]}, {added} cycles of latency added")

        bench_text = ", ".join(f"{name} {verdict}" for name, verdict in zip(names, verdicts))
        alike = not any(result[1].count for result in results)
        print(f"{'PASS' if alike else 'FAIL'} {run}: {'; '.join(parts)}; {bench_text}; {seconds:.1f} s")
        if not alike:
            failed.append(run)
        sys.stdout.flush()

    verdict = "FAIL" if failed else "PASS"
    on_replay = f", {replayed} driven apart by the bench and replayed" if replayed else ""
    passes = " and ".join(f"{bench_passes[name]} of {len(runs)} {name} runs" for name in names)
    print(f"{verdict} cycle compare: {names[0]} against {names[1]}, {len(runs) - len(failed)} of {len(runs)} runs "
          f"alike{on_replay}; BENCH PASS in {passes}; {time.monotonic() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
