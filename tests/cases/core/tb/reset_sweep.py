import argparse
import concurrent.futures
import dataclasses
import os
import pathlib
import shutil
import subprocess
import sys
import time

import skew_netlist

HERE = pathlib.Path(__file__).resolve().parent
NONE, DOMAIN, PORT = 0, 1, 2


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def require_tools():
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")


def kit_models(macros):
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v", sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              sram / "RM_IHPSG13_2P_core_behavioral_ideal.v"] + [sram / f"{macro}.v" for macro in macros]
    for model in models:
        if not model.is_file():
            fail(f"missing kit model {model}")
    return models


def netlists(rtl, top, out, seeds, clock_cells, starts, max_ps):
    """one skewed netlist of top for each seed, and the macros it needs"""
    sources = skew_netlist.rtl_sources(rtl, "files.txt")
    libraries, macros = skew_netlist.kit_libraries(sources)
    out.mkdir(parents=True, exist_ok=True)
    design = skew_netlist.synthesize(top, sources, libraries, [], out)
    used = {cell["type"] for cell in design["modules"][top]["cells"].values()}
    slots = skew_netlist.insert_delays(design, top, set(clock_cells))
    paths = {seed: skew_netlist.seeded(design, top, slots, seed, 1, max_ps, starts, out) for seed in seeds}
    flops, resets, macro_bits = skew_netlist.counts(design, top, slots)
    print(f"{top}: {flops} flip-flops ({resets} with an asynchronous reset), {macro_bits} macro input bits, "
          f"delays 1 to {max_ps} ps", flush=True)
    return paths, [macro for macro in macros if macro in used]


def compile_bench(bench, netlist, models, defines, top_module, out):
    vvp = out.with_suffix(".vvp")
    log = out.with_suffix(".iverilog.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL"] + [f"-D{define}" for define in defines] + \
              ["-s", top_module, "-o", str(vvp), str(bench), str(netlist), str(HERE / "skew_cells.v")] + \
              [str(model) for model in models]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog failed, see {log}")
    return vvp


@dataclasses.dataclass
class Trial:
    number: int
    kind: int
    at_ps: int
    takes: list = dataclasses.field(default_factory=list)
    events: list = dataclasses.field(default_factory=list)
    errors: list = dataclasses.field(default_factory=list)
    halted: int = -1
    done: bool = False


def parse(text, take_fields):
    """trials of one bench log; take lines give their time and then take_fields fields"""
    trials = []
    ended = False
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "trial":
            trials.append(Trial(int(words[1]), int(words[2]), int(words[3])))
        elif words[0] == "BENCH" and words[1] == "END":
            ended = True
        elif not trials:
            continue
        elif words[0] == "take" and len(words) == 2 + take_fields:
            trials[-1].takes.append((int(words[1]), tuple(words[2:])))
        elif words[0] in ("reset", "release", "response"):
            trials[-1].events.append((words[0], int(words[1]), tuple(words[2:])))
        elif words[0] == "halted":
            trials[-1].halted = int(words[1])
        elif words[0] == "error":
            trials[-1].errors.append(line)
        elif words[0] == "done":
            trials[-1].done = True
    return trials, ended


def run_batch(vvp, plusargs, rows, plan, take_fields):
    """one simulation of a list of trials; returns the trials and whether the run ended as planned"""
    plan.write_text("".join(f"{kind} {at_ps}\n" for kind, at_ps in rows))
    command = ["vvp", "-n", str(vvp), f"+plan={plan}"] + plusargs
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=7200)
        text, complete = result.stdout, result.returncode == 0
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        text, complete = output.decode() if isinstance(output, bytes) else output, False
    plan.with_suffix(".log").write_text(text)
    trials, ended = parse(text, take_fields)
    return trials, complete and ended and len(trials) == len(rows)


# checks

def differs(expected, seen):
    return f"expected {' '.join(expected) if expected else 'nothing'}, seen {' '.join(seen) if seen else 'nothing'}"


def check_port_reset(reference, trial):
    """a reset of the port side: the domain behind it keeps its transfer, which is issued again from the start"""
    observed = [key for _, key in trial.takes]
    first_after = sum(1 for time, _ in trial.takes if time < trial.at_ps)
    index, repeated = 0, False
    for position, key in enumerate(observed):
        if index < len(reference) and key == reference[index]:
            index += 1
        elif not repeated and index > 0 and position >= first_after and key == reference[index - 1]:
            repeated = True
        else:
            return f"transfer {position}: {differs(reference[index] if index < len(reference) else None, key)}"
    if index != len(reference):
        return f"{len(reference) - index} transfers missing, first {' '.join(reference[index])}"
    return None


def first_difference(expected, seen):
    for index in range(max(len(expected), len(seen))):
        if index >= len(expected) or index >= len(seen) or expected[index] != seen[index]:
            return index
    return None


def check_domain_reset(reference, trial):
    """a reset of the sending domain: up to two transfers that follow in order complete, then the block starts
    again and makes every transfer of the reference"""
    observed = [key for _, key in trial.takes]
    before = sum(1 for time, _ in trial.takes if time < trial.at_ps)
    after = observed[before:]
    furthest = None
    for extra in range(3):
        if after[:extra] != reference[before:before + extra]:
            continue
        index = first_difference(reference, after[extra:])
        if index is None:
            return None
        if furthest is None or extra + index > furthest[0]:
            furthest = (extra + index, reference[index] if index < len(reference) else None,
                        after[extra + index] if extra + index < len(after) else None)
    position, expected, seen = furthest
    return f"transfer {position} after the reset: {differs(expected, seen)}"


def check_trial(reference_takes, trial, check):
    """None, or the reason why the trial fails"""
    if not trial.done:
        return "the trial did not finish"
    if trial.errors:
        return trial.errors[0]
    reference = [key for _, key in reference_takes]
    for time, key in trial.takes:
        if any(character in field.lower() for field in key for character in "xz"):
            return f"unknown value in a transfer at {time} ps: {' '.join(key)}"
    before = [(time, key) for time, key in trial.takes if time < trial.at_ps]
    expected_before = [(time, key) for time, key in reference_takes if time < trial.at_ps]
    if trial.kind != NONE and before != expected_before:
        return "before its reset the trial differs from the reference"
    if trial.kind == NONE:
        return None if trial.takes == reference_takes else "a trial without reset differs from the reference"
    if trial.halted < 0:
        return "no halt after the reset"
    return check(reference, trial)


def edge_offsets(step_ps, earliest_ps, latest_ps):
    """reset times around an edge: never on it, since a time step shared with the edge is a simulator race"""
    offsets = []
    offset = earliest_ps
    while offset <= latest_ps:
        offsets.append(offset)
        offset += step_ps
    return [value for value in offsets if value != 0]


def show(trial, window_ps, limit):
    """the trial's transfers from window_ps before its reset"""
    lines = [f"    take {time} {' '.join(key)}" for time, key in trial.takes if time >= trial.at_ps - window_ps]
    return lines[:limit]


@dataclasses.dataclass
class Block:
    name: str
    rtl: pathlib.Path
    bench: pathlib.Path
    bench_module: str
    tops: dict
    clock_cells: list
    starts: dict
    take_fields: int
    period_ps: int
    kinds: dict
    programs: dict
    scenarios: list
    key: object
    pick: object
    validate: object
    extra_check: object = None
    devices: dict = dataclasses.field(default_factory=dict)
    port_edges: int = 2


def arguments_of(block, default_netlists, default_max_ps=400):
    parser = argparse.ArgumentParser(description=f"reset sweep of the {block.name} on skewed gate netlists")
    parser.add_argument("--rtl", type=pathlib.Path, default=block.rtl, help="RTL folder with files.txt")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path(f"build/tb/{block.name}-resets"))
    parser.add_argument("--netlists", default=default_netlists, help="comma-separated TOP:SEED pairs")
    parser.add_argument("--step-ps", type=int, default=50)
    parser.add_argument("--fine-step-ps", type=int, default=10,
                        help="step at the response edge, with a device other than the default")
    parser.add_argument("--edges", type=int, default=3, help="clock edges swept before and after the transfer")
    parser.add_argument("--max-ps", type=int, default=default_max_ps, help="largest delay of a flip-flop or macro input")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", help="one scenario, as RESET:PROGRAM:TRANSFER[:DEVICE]")
    parser.add_argument("--at-ps", type=int, action="append", default=[], help="reset times for --only")
    return parser.parse_args()


@dataclasses.dataclass
class Scenario:
    label: str
    kind: int
    program: str
    reference: Trial
    target: int
    vvp: pathlib.Path
    plusargs: list
    failed: list = dataclasses.field(default_factory=list)
    trials: int = 0


def sweep(block, arguments):
    started = time.time()
    require_tools()
    if not (arguments.rtl / "files.txt").is_file():
        fail(f"no files.txt in {arguments.rtl}")
    pairs = []
    for item in arguments.netlists.split(","):
        top, _, seed = item.partition(":")
        if top not in block.tops or not seed.isdigit():
            fail(f"bad netlist {item}, expected TOP:SEED with TOP one of {', '.join(block.tops)}")
        pairs.append((top, int(seed)))
    scenarios = [scenario if len(scenario) == 4 else (*scenario, "") for scenario in block.scenarios]
    if arguments.only:
        names = {name: kind for kind, name in block.kinds.items()}
        fields = arguments.only.split(":")
        if len(fields) == 3:
            fields.append("")
        if len(fields) != 4 or fields[0] not in names or fields[1] not in block.programs or \
                fields[3] and fields[3] not in block.devices:
            fail(f"bad scenario {arguments.only}")
        scenarios = [(names[fields[0]], *fields[1:])]

    # netlists and benches
    benches = {}
    for top in dict.fromkeys(top for top, _ in pairs):
        seeds = [seed for name, seed in pairs if name == top]
        folder = arguments.build / top
        paths, macros = netlists(arguments.rtl, block.tops[top][0], folder / "netlist", seeds, block.clock_cells,
                                 block.starts, arguments.max_ps)
        models = kit_models(macros)
        for seed in seeds:
            benches[top, seed] = compile_bench(block.bench, paths[seed], models, block.tops[top][1],
                                               block.bench_module, folder / f"seed{seed}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        # the reference of each program: one trial without reset, checked on its own
        references = {}
        futures = {}
        for (top, seed), vvp in benches.items():
            for name, plusargs in block.programs.items():
                plan = arguments.build / top / f"seed{seed}.{name}.reference.plan"
                futures[top, seed, name] = (plan, pool.submit(run_batch, vvp, plusargs, [(NONE, 0)], plan,
                                                              block.take_fields))
        for (top, seed, name), (plan, future) in futures.items():
            trials, complete = future.result()
            log = plan.with_suffix(".log")
            if not complete or trials[0].errors or trials[0].halted < 0:
                fail(f"{top} seed {seed}: the reference run of {name} did not finish cleanly, see {log}")
            trial = trials[0]
            trial.takes = [(when, block.key(fields)) for when, fields in trial.takes]
            problem = block.validate(name, trial)
            if problem:
                fail(f"{top} seed {seed}: the reference run of {name}: {problem}, see {log}")
            references[top, seed, name] = trial

        # A reset is swept across each edge from the first time at which it reaches every flip-flop
        # before the edge to the last at which it reaches none: three delays (synchronizer, reset pin,
        # D pin) long. Every batch holds the windows of two edges and starts with a trial without reset.
        offsets = edge_offsets(arguments.step_ps, -3 * arguments.max_ps - 40, 10)

        # A device that resets at once is swept at the rising edges of the port clock alone, since only
        # they sample it, and a reset that falls before any other edge has reached every flip-flop by
        # the next. Its response falls within one D-pin delay of the reset, so the edge that takes the
        # response, one port clock period after the take, is also swept in finer steps over that delay.
        fine = sorted(set(offsets) | set(edge_offsets(arguments.fine_step_ps, -arguments.max_ps - 10, 10)))
        units = []
        batches = []
        for (top, seed), vvp in benches.items():
            for kind, name, what, device in scenarios:
                reference = references[top, seed, name]
                target = block.pick(reference.takes, what)
                if target is None:
                    fail(f"{top}: program {name} makes no {what} transfer")
                anchor = reference.takes[target][0]
                watchdog = 3 * reference.halted // block.period_ps + 200
                label = f"{top} seed {seed}, {block.kinds[kind]} around {what} of {name}"
                unit = Scenario(label + (f", {device} device" if device else ""), kind, name, reference, target, vvp,
                                block.programs[name] + block.devices.get(device, []) + [f"+watchdog={watchdog}"])
                units.append(unit)
                stem = f"seed{seed}.{name}.{block.kinds[kind]}.{what.replace(' ', '_')}{'.' + device if device else ''}"
                if arguments.only and arguments.at_ps:
                    windows = [[(kind, at_ps) for at_ps in arguments.at_ps]]
                else:
                    edges = range(-arguments.edges, arguments.edges + 1)
                    if device:
                        edges = [edge for edge in edges if edge % block.port_edges == 0]
                    windows = [[(kind, anchor + edge * block.period_ps + offset)
                                for offset in (fine if device and edge == block.port_edges else offsets)]
                               for edge in edges]
                windows = [windows[index] + windows[index + 1] if index + 1 < len(windows) else windows[index]
                           for index in range(0, len(windows), 2)]
                for index, rows in enumerate(windows):
                    plan = arguments.build / top / f"{stem}.{index}.plan"
                    batches.append((unit, plan, pool.submit(run_batch, vvp, unit.plusargs, [(NONE, 0)] + rows, plan,
                                                            block.take_fields)))

        totals = {"points": 0, "trials": 0, "transfers": 0}
        for unit, plan, future in batches:
            trials, complete = future.result()
            anchor = unit.reference.takes[unit.target][0]
            if not complete:
                unit.failed.append((f"the batch {plan} did not finish, see {plan.with_suffix('.log')}", []))
            for trial in trials:
                trial.takes = [(when, block.key(fields)) for when, fields in trial.takes]
                reason = check_trial(unit.reference.takes, trial,
                                     check_domain_reset if unit.kind == DOMAIN else check_port_reset)
                if reason is None and block.extra_check:
                    reason = block.extra_check(unit.program, unit.reference, trial)
                totals["trials"] += 1
                totals["transfers"] += len(trial.takes)
                totals["points"] += trial.kind != NONE
                unit.trials += trial.kind != NONE
                if reason:
                    edge = round((trial.at_ps - anchor) / block.period_ps)
                    offset = trial.at_ps - anchor - edge * block.period_ps
                    unit.failed.append((f"{block.kinds[unit.kind]} falls at {trial.at_ps} ps, {offset:+d} ps from "
                                        f"edge {edge:+d}: {reason}", show(trial, 4 * block.period_ps, 12)))

    failed = 0
    for unit in units:
        take = unit.reference.takes[unit.target]
        print(f"{'FAIL' if unit.failed else 'pass'} {unit.label}: {unit.trials} reset times around "
              f"{' '.join(take[1])} at {take[0]} ps, {len(unit.failed)} failed")
        failed += len(unit.failed)
    for unit in units:
        for number, (line, takes) in enumerate(unit.failed):
            print(f"{unit.label}: {line}")
            if number < 3:
                print("\n".join(takes))
    passed = failed == 0 and totals["points"] > 0
    print(f"{block.name.upper()} RESETS {'PASS' if passed else 'FAIL'}: {len(pairs)} netlists, "
          f"{totals['points']} sweep points, {totals['trials']} trials, {failed} failed, "
          f"{totals['transfers']} checked transfers, {(time.time() - started) / 60:.1f} min")
    return passed
