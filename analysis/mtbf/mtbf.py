#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass

CELL = "SDFHx1_ASAP7_75t_L"
SUPPLY = 0.63
TEMPERATURE = 100
YEAR = 365.25 * 86400.0

# DECK
TEST_EDGE = 300e-12
STOP_TIME = TEST_EDGE + 340e-12
TIME_STEP = "0.5p"
# abstol is 0.1 nA. At the default 1 pA Newton needs about twelve iterations a step once both stages
# have settled, which makes a run ten times longer and moves no crossing by more than 0.1 ps.
SOLVER_OPTIONS = "klu method=gear reltol=1e-4 abstol=1e-10"
WIRE_RESISTANCE = 100.0
RUN_TIMEOUT_S = 300

# SEARCH AND FIT
EARLY_OFFSET = 40e-12
LATE_OFFSET = -10e-12
RESOLUTION = 1e-20
MAX_ROUNDS = 40
CAPTURE_EXPONENTS = [11, 11.5, 12, 12.5, 13] + [13.25 + step / 4 for step in range(18)]
OLD_SIDE_EXPONENTS = [12, 14, 16, 17]
NOMINAL_OFFSET = 50e-12
FIT_DEEPEST = 1e-16
FIT_SHALLOWEST = 1e-14
RMS_LIMIT = 0.25e-12
RESIDUAL_LIMIT = 0.5e-12
MIN_EXCESS = 100e-12

# LAYOUT FIGURES
WIRE_DELAY = 5e-12
FAB_PERIOD = 2.5e-9
CORE_PERIODS = [("release 1.0/1.1", 888.889e-12), ("speed grade", 750e-12)]
CORE_RESET_CYCLES = 16


@dataclass
class Case:
    key: str
    label: str
    data_rising: bool
    wire_cap: float
    clock_slew: float
    data_slew: float
    time_step: str = TIME_STEP


CASES = [
    Case("rise", "D rising, 1.5 fF wire, clock slew 40 ps", True, 1.5e-15, 40e-12, 20e-12),
    Case("fall", "D falling, 1.5 fF wire, clock slew 40 ps", False, 1.5e-15, 40e-12, 20e-12),
    Case("load", "D rising, 4 fF wire, clock slew 40 ps", True, 4e-15, 40e-12, 20e-12),
    Case("slew", "D rising, 1.5 fF wire, clock slew 20 ps", True, 1.5e-15, 20e-12, 20e-12),
    Case("step", "as rise, time step 0.25 ps", True, 1.5e-15, 40e-12, 20e-12, "0.25p"),
]
STEP_TOLERANCE = 0.02
TAU_MARGIN = 0.02
NOMINAL_CASES = ("rise", "fall")


class Failure(Exception):
    pass


# KIT
def kit_files(arguments):
    pdk = os.path.join(arguments.pdk_root, "asap7")
    files = {
        "netlist": arguments.netlist or os.path.join(pdk, "netlist", "asap7sc7p5t_28_L.sp"),
        "osdi": arguments.osdi or os.path.join(pdk, "models", "osdi", "bsimcmg.osdi"),
        "models": arguments.models or os.path.join(pdk, "models", "ngspice", "7nm_SS.pm"),
    }
    liberty = arguments.liberty
    if not liberty:
        folder = os.path.join(arguments.platform, "lib", "NLDM")
        found = sorted(name for name in (os.listdir(folder) if os.path.isdir(folder) else [])
                       if re.match(r"asap7sc7p5t_SEQ_LVT_SS_nldm_\d+\.lib(\.gz)?$", name))
        liberty = os.path.join(folder, found[-1]) if found else os.path.join(folder, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib")
    files["liberty"] = liberty
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise Failure("missing kit file: " + ", ".join(missing))
    return files


def ngspice_version():
    if not shutil.which("ngspice"):
        raise Failure("ngspice is not on PATH")
    text = subprocess.run(["ngspice", "-v"], capture_output=True, text=True, timeout=60).stdout
    match = re.search(r"ngspice-(\d+)", text)
    if not match:
        raise Failure("ngspice -v printed no version")
    if match.group(1) != "45":
        raise Failure("ngspice-%s found, the characterization is set up for ngspice-45" % match.group(1))
    return "ngspice-" + match.group(1)


def cell_netlist(path):
    blocks, current, name = [], None, None
    for line in open(path):
        if current is None:
            match = re.match(r"\.subckt\s+(\S+)", line, re.I)
            if match and (match.group(1) == CELL or match.group(1).startswith("PM_%s%%" % CELL)):
                current, name = [], match.group(1)
        if current is not None:
            # The compiled BSIM-CMG takes its width from nfin and has no W, and ngspice names
            # every compiled device with a leading N.
            if re.match(r"M\w*\s", line):
                line = "N" + re.sub(r"\s+W=\S+", "", line)
            current.append(line)
            if re.match(r"\.ends", line, re.I):
                blocks.append((name, current))
                current = None
    names = [name for name, _ in blocks]
    if CELL not in names:
        raise Failure("%s not found in %s" % (CELL, path))
    devices = sum(1 for _, lines in blocks for line in lines if re.match(r"NM\w*\s", line))
    return "".join(line for _, lines in blocks for line in lines), len(names), devices


# LIBERTY
def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Failure("unbalanced braces in the Liberty file")


def groups(text, kind, name=None):
    pattern = r"\b%s\s*\(\s*%s\s*\)\s*\{" % (kind, re.escape(name) if name is not None else r"[^)]*")
    return [braced(text, match.start()) for match in re.finditer(pattern, text)]


def table(text, kind):
    found = groups(text, kind)
    if not found:
        raise Failure("Liberty table %s not found" % kind)
    body = found[0]
    numbers = lambda key: [[float(value) for value in row.split(",")]
                           for row in re.findall(r'"([^"]*)"', re.search(key + r"\s*\((.*?)\)\s*;", body, re.S).group(1))]
    return numbers("index_1")[0], numbers("index_2")[0], numbers("values")


def lookup(grid, first, second):
    index_1, index_2, values = grid

    def bracket(axis, value):
        position = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return position, (value - axis[position]) / (axis[position + 1] - axis[position])

    row, row_fraction = bracket(index_1, first)
    column, column_fraction = bracket(index_2, second)
    low = values[row][column] + column_fraction * (values[row][column + 1] - values[row][column])
    high = values[row + 1][column] + column_fraction * (values[row + 1][column + 1] - values[row + 1][column])
    return low + row_fraction * (high - low)


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    if not re.search(r"nom_voltage\s*:\s*0\.63\s*;", text) or not re.search(r"nom_temperature\s*:\s*100\s*;", text):
        raise Failure("%s is not the 0.63 V 100 C library" % path)
    cells = groups(text, "cell", CELL)
    if not cells:
        raise Failure("%s has no cell %s" % (path, CELL))
    cell = cells[0]
    output = groups(cell, "pin", "QN")[0]
    clock_arc = [body for body in groups(output, "timing", "")
                 if re.search(r"timing_type\s*:\s*rising_edge", body)]
    data = groups(cell, "pin", "D")[0]
    setup_arc = [body for body in groups(data, "timing", "")
                 if re.search(r"timing_type\s*:\s*setup_rising", body) and "when" not in body]
    if not clock_arc or not setup_arc:
        raise Failure("%s lacks the clock-to-QN or the setup arc of %s" % (path, CELL))
    rise_cap = re.search(r"rise_capacitance\s*:\s*([\d.]+)\s*;", data)
    fall_cap = re.search(r"fall_capacitance\s*:\s*([\d.]+)\s*;", data)
    if not (rise_cap and fall_cap):
        raise Failure("%s lacks the D pin capacitance of %s" % (path, CELL))
    return {
        "cell_rise": table(clock_arc[0], "cell_rise"),
        "cell_fall": table(clock_arc[0], "cell_fall"),
        "rise_transition": table(clock_arc[0], "rise_transition"),
        "fall_transition": table(clock_arc[0], "fall_transition"),
        "setup_rise": table(setup_arc[0], "rise_constraint"),
        "setup_fall": table(setup_arc[0], "fall_constraint"),
        "d_cap": max(float(rise_cap.group(1)), float(fall_cap.group(1))) * 1e-15,
    }


def library_timing(liberty, case):
    clock_ps = case.clock_slew * 1e12
    load_ff = (case.wire_cap + liberty["d_cap"]) * 1e15
    clock_to_qn = {edge: lookup(liberty["cell_" + edge], clock_ps, load_ff) * 1e-12 for edge in ("rise", "fall")}
    qn_slew = {edge: lookup(liberty[edge + "_transition"], clock_ps, load_ff) * 1e-12 for edge in ("rise", "fall")}
    setup = {edge: lookup(liberty["setup_" + edge], qn_slew[edge] * 1e12, clock_ps) * 1e-12 for edge in ("rise", "fall")}
    # QN falls when D rises, and the second stage then sees a falling D.
    edge = "fall" if case.data_rising else "rise"
    return {"load": load_ff * 1e-15, "clock_to_qn": clock_to_qn[edge], "qn_slew": qn_slew[edge],
            "setup": setup[edge], "edge": edge}


# SIMULATION
@dataclass
class Result:
    offset: float
    captured: bool
    crossing: float
    closest: float
    seconds: float


class Simulator:
    def __init__(self, work, files, case, jobs):
        self.folder = os.path.join(work, case.key)
        self.files = files
        self.case = case
        self.jobs = jobs
        self.runs = 0
        self.warnings = set()
        os.makedirs(self.folder, exist_ok=True)
        with open(os.path.join(self.folder, ".spiceinit"), "w") as handle:
            handle.write("osdi %s\nset num_threads=1\n" % files["osdi"])

    def deck(self, offset, name):
        case = self.case
        clock_ramp = case.clock_slew / 0.8
        data_edge = TEST_EDGE - offset
        before, after = (0.0, SUPPLY) if case.data_rising else (SUPPLY, 0.0)
        settled = "<" if case.data_rising else ">"
        settled_level = (0.1 if case.data_rising else 0.9) * SUPPLY
        clock = " ".join("%.6e %g" % point for point in [
            (0, 0), (60e-12 - clock_ramp / 2, 0), (60e-12 + clock_ramp / 2, SUPPLY),
            (180e-12 - clock_ramp / 2, SUPPLY), (180e-12 + clock_ramp / 2, 0),
            (TEST_EDGE - clock_ramp / 2, 0), (TEST_EDGE + clock_ramp / 2, SUPPLY)])
        return "\n".join([
            "metastability of %s, %s" % (CELL, case.label),
            ".include %s" % self.files["models"],
            ".include %s" % os.path.join(self.folder, "cell.sp"),
            ".temp %d" % TEMPERATURE,
            ".options %s" % SOLVER_OPTIONS,
            "",
            "* The latches have no unique operating point, so the supply ramps up from zero and the first",
            "* clock edge at 60 ps loads the old value into both stages.",
            "vdd vdd 0 pwl(0 0 20p %g)" % SUPPLY,
            "vscan scan 0 0",
            "vclk clk 0 pwl(%s)" % clock,
            "* The data edge is a tanh and not a ramp, so that moving it adds no breakpoints. The steps",
            "* around a ramp's corners move from run to run and put about 1e-17 s of noise on the offset.",
            "bdata d 0 v={%g + %g * 0.5 * (1 + tanh((time - %.17e) / %.6e))}" % (
                before, after - before, data_edge, case.data_slew / (2 * math.atanh(0.8))),
            "",
            "xfirst 0 vdd clk scan d scan qn %s" % CELL,
            "rwire qn wire %g" % WIRE_RESISTANCE,
            "cwire wire 0 %g" % case.wire_cap,
            "xsecond 0 vdd clk scan wire scan qn_second %s" % CELL,
            "bsettled settled 0 v={(time > %g) * (v(qn) %s %g)}" % (TEST_EDGE + 20e-12, settled, settled_level),
            "",
            ".tran %s %g uic" % (case.time_step, STOP_TIME),
            ".control",
            "stop when v(settled) > 0.5",
            "run",
            "wrdata %s.txt v(qn)" % name,
            ".endc",
            ".end",
            ""])

    def run(self, offset, name):
        deck = os.path.join(self.folder, name + ".sp")
        wave = os.path.join(self.folder, name + ".txt")
        with open(deck, "w") as handle:
            handle.write(self.deck(offset, name))
        if os.path.exists(wave):
            os.remove(wave)
        start = time.time()
        try:
            process = subprocess.run(["ngspice", "-b", name + ".sp"], cwd=self.folder, capture_output=True, text=True,
                                     timeout=RUN_TIMEOUT_S, env=dict(os.environ, OMP_NUM_THREADS="1"))
        except subprocess.TimeoutExpired:
            raise Failure("ngspice ran over %d s on %s" % (RUN_TIMEOUT_S, deck))
        seconds = time.time() - start
        output = process.stdout + process.stderr
        with open(os.path.join(self.folder, name + ".log"), "w") as handle:
            handle.write(output)
        errors = [line.strip()[:120] for line in output.splitlines()
                  if re.match(r"\s*(error|fatal|undefined parameter|cannot compute)", line, re.I)
                  or "timestep too small" in line or "interrupted due to error" in line.lower()]
        if process.returncode != 0 or errors or not os.path.isfile(wave):
            raise Failure("ngspice failed on %s (exit %d): %s" % (deck, process.returncode,
                                                                "; ".join(errors[-3:]) or "no waveform written"))
        self.warnings.update(re.findall(r"unrecognized parameter \((\w+)\)", output))
        self.runs += 1
        return self.measure(offset, wave, seconds)

    def measure(self, offset, wave, seconds):
        times, values = [], []
        for line in open(wave):
            fields = line.split()
            try:
                times.append(float(fields[0]))
                values.append(float(fields[1]))
            except (IndexError, ValueError):
                raise Failure("unparsed line in %s: %r" % (wave, line))
        if len(times) < 10 or times[-1] < TEST_EDGE:
            raise Failure("%s stops at %.1f ps, before the test edge" % (wave, times[-1] * 1e12 if times else 0))
        middle = SUPPLY / 2
        crossing = None
        for index in range(1, len(times)):
            if times[index] > TEST_EDGE and (values[index - 1] - middle) * (values[index] - middle) < 0:
                crossing = times[index - 1] + (middle - values[index - 1]) * (times[index] - times[index - 1]) / (
                    values[index] - values[index - 1])
        final = values[-1]
        captured = final < middle if self.case.data_rising else final > middle
        if not captured and times[-1] < STOP_TIME * 0.999:
            raise Failure("%s ended at %.1f ps without a result" % (wave, times[-1] * 1e12))
        after = [value for moment, value in zip(times, values) if moment > TEST_EDGE]
        closest = min(after) if self.case.data_rising else max(after)
        return Result(offset, captured, None if crossing is None else crossing - TEST_EDGE, closest, seconds)

    def batch(self, offsets, prefix):
        with ThreadPoolExecutor(self.jobs) as pool:
            return list(pool.map(lambda item: self.run(item[1], "%s%02d" % (prefix, item[0])), enumerate(offsets)))


# METASTABLE POINT
def balance_point(simulator):
    early, late = simulator.batch([EARLY_OFFSET, LATE_OFFSET], "bracket")
    if not early.captured or late.captured:
        raise Failure("%s: no metastable point between data %.0f ps before and %.0f ps after the clock"
                      % (simulator.case.key, EARLY_OFFSET * 1e12, -LATE_OFFSET * 1e12))
    captured, held = EARLY_OFFSET, LATE_OFFSET
    old_side = [late]
    longest = early
    rounds = 0
    while captured - held > RESOLUTION:
        rounds += 1
        if rounds > MAX_ROUNDS:
            raise Failure("%s: the search did not close on the metastable point" % simulator.case.key)
        offsets = [held + (captured - held) * step / 4 for step in (1, 2, 3)]
        results = simulator.batch(offsets, "search%02d_" % rounds)
        for result in results:
            if result.captured:
                captured = min(captured, result.offset)
                if result.crossing is not None and (longest.crossing is None or result.crossing > longest.crossing):
                    longest = result
            else:
                old_side.append(result)
        held = max([result.offset for result in results if not result.captured and result.offset < captured] + [held])
    return (captured + held) / 2, rounds, longest, old_side


# FIT
def fit_tail(points):
    xs = [math.log(delta) for delta, _ in points]
    ys = [crossing for _, crossing in points]
    count = len(points)
    mean_x, mean_y = sum(xs) / count, sum(ys) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    intercept = mean_y - slope * mean_x
    residuals = [y - (intercept + slope * x) for x, y in zip(xs, ys)]
    return -slope, intercept, math.sqrt(sum(r * r for r in residuals) / count), max(abs(r) for r in residuals)


def characterize(simulator, liberty):
    case = simulator.case
    start = time.time()
    balance, rounds, longest, old_side = balance_point(simulator)
    deltas = [10 ** -exponent for exponent in CAPTURE_EXPONENTS]
    old_deltas = [10 ** -exponent for exponent in OLD_SIDE_EXPONENTS]
    results = simulator.batch([balance + NOMINAL_OFFSET] + [balance + delta for delta in deltas]
                              + [balance - delta for delta in old_deltas], "sweep")
    nominal, capture, held = results[0], results[1:1 + len(deltas)], results[1 + len(deltas):]
    if not nominal.captured or nominal.crossing is None:
        raise Failure("%s: no clock-to-QN at data %.0f ps before the metastable point" % (case.key, NOMINAL_OFFSET * 1e12))
    sweep = [(delta, result) for delta, result in zip(deltas, capture)]

    # SWEEP CHECKS
    trusted = [(delta, result) for delta, result in sweep if delta >= FIT_DEEPEST]
    for delta, result in trusted:
        if not result.captured or result.crossing is None:
            raise Failure("%s: data %.2e s before the metastable point was not captured" % (case.key, delta))
    for (_, shallow), (delta, deep) in zip(trusted, trusted[1:]):
        if deep.crossing <= shallow.crossing:
            raise Failure("%s: clock-to-QN does not grow towards the metastable point at %.2e s" % (case.key, delta))
    if longest.crossing is None or longest.crossing - nominal.crossing < MIN_EXCESS:
        raise Failure("%s: the search's longest clock-to-QN is not %.0f ps above nominal, so it never reached the"
                      " metastable point" % (case.key, MIN_EXCESS * 1e12))

    # TAIL FIT
    tail = [(delta, result.crossing) for delta, result in sweep if FIT_DEEPEST <= delta <= FIT_SHALLOWEST * 1.0001]
    tau, intercept, rms, worst = fit_tail(tail)
    if rms > RMS_LIMIT or worst > RESIDUAL_LIMIT:
        raise Failure("%s: tail fit residual %.3f ps rms, %.3f ps worst, above %.2f and %.2f ps"
                      % (case.key, rms * 1e12, worst * 1e12, RMS_LIMIT * 1e12, RESIDUAL_LIMIT * 1e12))
    deepest_decade = [(delta, crossing) for delta, crossing in tail if delta <= FIT_DEEPEST * 10.0001]
    deep_tau = fit_tail(deepest_decade)[0]
    wide = [(delta, result.crossing) for delta, result in sweep if FIT_DEEPEST <= delta <= 1e-13 * 1.0001]
    wide_tau = fit_tail(wide)[0]

    # WINDOW
    # The old side is counted as wide as the capture side, although QN never crosses half the supply
    # there, so that the figure does not rest on the level at which QN waits.
    old_crossings = [result for result in old_side + held if result.crossing is not None]
    if old_crossings:
        raise Failure("%s: QN crossed half the supply in %d runs that kept the old value, which the window"
                      " does not count" % (case.key, len(old_crossings)))
    timing = library_timing(liberty, case)
    capture_window = math.exp((intercept - timing["clock_to_qn"]) / tau)
    window = 2 * capture_window
    return {
        "case": case, "balance": balance, "rounds": rounds, "nominal": nominal, "sweep": sweep, "held": held,
        "tail": tail, "tau": tau, "intercept": intercept, "rms": rms, "worst": worst, "deep_tau": deep_tau,
        "wide_tau": wide_tau, "timing": timing, "capture_window": capture_window, "window": window,
        "old_closest": min((result.closest for result in old_side + held), key=lambda value: abs(value - SUPPLY / 2)),
        "longest": longest, "seconds": time.time() - start, "runs": simulator.runs,
        "warnings": sorted(simulator.warnings),
    }


# CROSSINGS
def crossings(core_period):
    handshake = 1 / (2 * core_period + 2 * FAB_PERIOD)
    return [
        ("u_status_sync.u_sync_enable", "clk_fab", "clk_core", 1 / FAB_PERIOD),
        ("u_status_sync.u_sync_request", "clk_fab", "clk_core", handshake),
        ("u_status_sync.u_sync_acknowledge", "clk_core", "clk_fab", handshake),
        ("u_status_sync.u_sync_core_reset", "clk_core", "clk_fab", 2 / ((CORE_RESET_CYCLES + 1) * core_period)),
    ]


def period_of(clock, core_period):
    return core_period if clock == "clk_core" else FAB_PERIOD


def resolution_time(period, timing):
    return period - timing["setup"] - timing["clock_to_qn"] - WIRE_DELAY


def mtbf_years(resolution, tau, window, clock_rate, data_rate):
    exponent = resolution / tau - math.log(window * clock_rate * data_rate) - math.log(YEAR)
    return exponent / math.log(10)


def power(exponent):
    return "10^%s" % ("%g" % exponent)


def ratio(log10_value):
    return "%.2f" % 10 ** log10_value if log10_value < 3 else years(log10_value)


def years(log10_value):
    mantissa = 10 ** (log10_value - math.floor(log10_value))
    return "%.1fe%+03d" % (mantissa, math.floor(log10_value))


# REPORT
def mtbf_table(fits, core_period):
    rows = []
    for instance, source, clock, bound in crossings(core_period):
        period = period_of(clock, core_period)
        row = {"instance": instance, "source": source, "clock": clock, "period": period, "bound": bound,
               "worst": 1 / period_of(source, core_period),
               "resolution": min(resolution_time(period, fit["timing"]) for fit in fits)}
        for label in ("bound", "worst"):
            row["mtbf_" + label] = min(mtbf_years(resolution_time(period, fit["timing"]), fit["tau"], fit["window"],
                                                  1 / period, row[label]) for fit in fits)
        rows.append(row)
    return rows


def report(path, fits, context):
    by_key = {fit["case"].key: fit for fit in fits}
    nominal = [by_key[key] for key in NOMINAL_CASES]
    reference = by_key["rise"]
    lines = []
    add = lines.append

    def paragraph(text):
        lines.extend(textwrap.wrap(text, 100))
        add("")

    def bullet(text):
        lines.extend(textwrap.wrap(text, 100, initial_indent="- ", subsequent_indent="  "))

    add("Metastability of the synchronizers")
    add("==================================")
    add("")
    paragraph("Written by analysis/mtbf/mtbf.py (make mtbf) on commit %s, with %s on %d threads: %d simulations "
              "in %.0f s. Every figure below is from that run." % (
                  context["commit"], context["ngspice"], context["jobs"], sum(fit["runs"] for fit in fits),
                  context["seconds"]))
    paragraph("Both stages of the four two-flop synchronizers are %s, with scan enable and scan input low. The "
              "cell is simulated from the kit's extracted netlist (%s, %d subcircuits, %d transistors) with the "
              "SS model cards (%s) in the compiled BSIM-CMG, at %.2f V and %d C. The first stage drives the D pin "
              "of a second %s through %.0f ohm and the wire capacitance of the case, and both stages take the "
              "same clock ramp. Clock-to-QN is taken from the clock's 50%% point to the last 50%% crossing of QN. "
              "Setup, clock-to-QN and QN slew for the resolution time are read from %s at the clock slew and load "
              "of the case." % (
                  CELL, os.path.basename(context["netlist"]), context["subcircuits"], context["devices"],
                  os.path.basename(context["models"]), SUPPLY, TEMPERATURE, CELL, WIRE_RESISTANCE,
                  os.path.basename(context["liberty"])))
    if context["warnings"]:
        paragraph("ngspice ignores the model parameters %s, which the compiled model does not have."
                  % " and ".join([", ".join(context["warnings"][:-1]), context["warnings"][-1]]
                                 if len(context["warnings"]) > 1 else context["warnings"]))

    add("Assumptions")
    add("-----------")
    add("")
    bullet("Clock slew %.0f ps at the synchronizers (10 to 90%%). The clock tree is built to a slew of at most "
           "50 ps (Kalix-MFE specification, section Clock tree), and the routed layouts of runs r03 and r04 had "
           "24 to 25 ps at TT. Case slew repeats the fit at %.0f ps." % (
               reference["case"].clock_slew * 1e12, by_key["slew"]["case"].clock_slew * 1e12))
    bullet("Data slew %.0f ps at the first stage's D pin, as a tanh edge." % (reference["case"].data_slew * 1e12))
    bullet("Wire between the stages %.0f ohm and %.1f fF, with the second stage's D pin (%.2f fF in the Liberty "
           "view) as its load. Case load repeats the fit with %.0f fF." % (
               WIRE_RESISTANCE, reference["case"].wire_cap * 1e15,
               (reference["timing"]["load"] - reference["case"].wire_cap) * 1e15, by_key["load"]["case"].wire_cap * 1e15))
    bullet("%.0f ps for the placed wire and the clock skew between the two stages in the resolution time." % (
        WIRE_DELAY * 1e12))
    bullet("Clock periods: clk_core %s, clk_fab %.0f ps." % (
        " and ".join("%.3f ps (%s)" % (period * 1e12, name) for name, period in CORE_PERIODS), FAB_PERIOD * 1e12))
    add("")

    add("Resolution constant and window")
    add("------------------------------")
    add("")
    paragraph("For each case a search in quarters moves the data edge to within %.0e s of the offset at which "
              "the first stage stops taking the new value (the balance). A sweep then places the edge %s to %s s "
              "before the balance, in quarter decades below %s s, and at %d offsets after it. tau and the "
              "intercept a come from a least-squares fit of t_cq = a - tau * ln(offset) over %s to %s s (%d "
              "points). The capture window is exp((a - t_cq,lib) / tau), referred to the Liberty clock-to-QN that "
              "t_r subtracts. No run that kept the old value took QN across half the supply, so the old side "
              "opens no window at the second stage's threshold. T_w counts it as wide as the capture side all the "
              "same, which halves the MTBF and makes the figure independent of the level at which QN waits." % (
                  RESOLUTION, power(-CAPTURE_EXPONENTS[0]), power(-CAPTURE_EXPONENTS[-1]), power(-13),
                  len(OLD_SIDE_EXPONENTS), power(math.log10(FIT_DEEPEST)), power(math.log10(FIT_SHALLOWEST)),
                  len(reference["tail"])))
    row = "%-5s %-41s %6s %6s %6s %6s %6s %6s %6s %6s"
    add(row % ("case", "conditions", "tau", "rms", "max", "T_w", "deep", "wide", "t_cq", "t_cq"))
    add(row % ("", "", "ps", "ps", "ps", "ps", "ps", "ps", "sim", "lib"))
    for fit in fits:
        add(row % (fit["case"].key, fit["case"].label, "%.2f" % (fit["tau"] * 1e12), "%.3f" % (fit["rms"] * 1e12),
                   "%.3f" % (fit["worst"] * 1e12), "%.2f" % (fit["window"] * 1e12),
                   "%.2f" % (fit["deep_tau"] * 1e12), "%.2f" % (fit["wide_tau"] * 1e12),
                   "%.1f" % (fit["nominal"].crossing * 1e12), "%.1f" % (fit["timing"]["clock_to_qn"] * 1e12)))
    add("")
    paragraph("rms and max are the residuals of the fit. deep is the slope of the deepest decade alone (%s to "
              "%s s) and wide that of %s to %s s. t_cq sim is the simulated clock-to-QN with the data %.0f ps "
              "ahead of the balance, and t_cq lib the Liberty value at the same slew and load, in ps." % (
                  power(math.log10(FIT_DEEPEST)), power(math.log10(FIT_DEEPEST) + 1), power(math.log10(FIT_DEEPEST)),
                  power(-13), NOMINAL_OFFSET * 1e12))
    for fit in fits:
        if fit is not reference:
            bullet("Case %s moves tau by %+.2f ps (%+.1f%%) from case rise, and T_w by a factor of %.2f." % (
                fit["case"].key, (fit["tau"] - reference["tau"]) * 1e12, 100 * (fit["tau"] / reference["tau"] - 1),
                fit["window"] / reference["window"]))
    add("")
    row = "%-5s %16s %7s %12s %14s"
    add(row % ("case", "balance", "rounds", "longest", "old side QN"))
    add(row % ("", "ps", "", "t_cq ps", "nearest 50%, V"))
    for fit in fits:
        add(row % (fit["case"].key, "%.9f" % (fit["balance"] * 1e12), fit["rounds"],
                   "%.1f" % (fit["longest"].crossing * 1e12), "%.3f" % fit["old_closest"]))
    add("")
    paragraph("The balance is the offset of the data ahead of the clock's 50% point. The longest clock-to-QN is "
              "that of the search's run nearest the balance that still took the new value. Below 10^-17 s "
              "the points scatter by a few ps, which is the noise of the search and of the time steps. The sweep "
              "of cases rise and fall:")
    add("%12s %10s %10s" % ("offset s", "rise ps", "fall ps"))
    show = lambda result: "%10.2f" % (result.crossing * 1e12) if result.crossing is not None else "%10s" % "-"
    for (delta, rise), (_, fall) in zip(by_key["rise"]["sweep"], by_key["fall"]["sweep"]):
        add("%12.2e %s %s" % (delta, show(rise), show(fall)))
    add("")

    add("Resolution time")
    add("---------------")
    add("")
    paragraph("t_r is the period of the destination clock less the second stage's setup, the first stage's "
              "clock-to-QN and %.0f ps for the placed wire. The RTL puts no logic between the stages. Setup is "
              "read at the slew of QN, which drives the second stage's D pin. When D rises, QN and the second "
              "stage's D fall." % (WIRE_DELAY * 1e12))
    row = "%-5s %-9s %9s %8s %8s %8s %8s %9s"
    add(row % ("case", "clock", "period", "setup", "t_cq", "QN slew", "wire", "t_r"))
    add(row % ("", "", "ps", "ps", "ps", "ps", "ps", "ps"))
    for fit in nominal:
        timing = fit["timing"]
        for clock, period in [("clk_core", value) for _, value in CORE_PERIODS] + [("clk_fab", FAB_PERIOD)]:
            add(row % (fit["case"].key, clock, "%.3f" % (period * 1e12), "%.1f" % (timing["setup"] * 1e12),
                       "%.1f" % (timing["clock_to_qn"] * 1e12), "%.1f" % (timing["qn_slew"] * 1e12),
                       "%.1f" % (WIRE_DELAY * 1e12), "%.1f" % (resolution_time(period, timing) * 1e12)))
    add("")

    add("Data rates")
    add("----------")
    add("")
    paragraph("The bound is what the design allows, and the worst case is one toggle per cycle of the source "
              "clock. CTRL.enable is written by AHB-Lite transfers without wait states, so it can toggle in every "
              "clk_fab cycle and its bound is the worst case. The request and the acknowledge each toggle once "
              "per half round of the handshake. A half round takes two clk_core edges after the request changes "
              "and two clk_fab edges after the acknowledge changes, plus the wait for the first sampling edge on "
              "each side, so a whole round lasts more than 4 clk_core plus 4 clk_fab cycles. A reset of either "
              "side forces at most one toggle and lasts longer than a half round. rst_core_n must stay low for %d "
              "clk_core cycles, so it toggles at most twice in %d cycles." % (
                  CORE_RESET_CYCLES, CORE_RESET_CYCLES + 1))

    add("MTBF")
    add("----")
    add("")
    paragraph("Each MTBF is the lower of cases rise and fall, each with its own tau, T_w and t_r, and the t_r "
              "shown is the lower of the two. Years of 365.25 days.")
    row = "%-34s %-8s %-8s %7s %7s %7s %7s %9s %9s"
    tables = {}
    for name, core_period in CORE_PERIODS:
        tables[name] = mtbf_table(nominal, core_period)
        add("clk_core %.3f ps (%s), clk_fab %.0f ps" % (core_period * 1e12, name, FAB_PERIOD * 1e12))
        add("")
        add(row % ("synchronizer", "from", "to", "f_clk", "bound", "worst", "t_r", "MTBF", "MTBF"))
        add(row % ("", "", "", "MHz", "MHz", "MHz", "ps", "bound, y", "worst, y"))
        for entry in tables[name]:
            add(row % (entry["instance"], entry["source"], entry["clock"], "%.1f" % (1e-6 / entry["period"]),
                       "%.1f" % (entry["bound"] * 1e-6), "%.1f" % (entry["worst"] * 1e-6),
                       "%.1f" % (entry["resolution"] * 1e12), years(entry["mtbf_bound"]), years(entry["mtbf_worst"])))
        add("")
    paragraph("The ratio of each MTBF at %s to that at the %s:" % (CORE_PERIODS[0][0], CORE_PERIODS[1][0]))
    for slow, fast in zip(tables[CORE_PERIODS[0][0]], tables[CORE_PERIODS[1][0]]):
        bullet("%s: %s at the bound rate, %s at the worst rate" % (
            slow["instance"], ratio(slow["mtbf_bound"] - fast["mtbf_bound"]),
            ratio(slow["mtbf_worst"] - fast["mtbf_worst"])))
    add("")
    paragraph("The clk_core synchronizers lose %.0f ps of resolution time at the speed grade and sample %.1f%% "
              "more often. The clk_fab synchronizers keep their t_r and change only through the data rate, which "
              "the handshake and the reset length tie to clk_core." % (
                  (CORE_PERIODS[0][1] - CORE_PERIODS[1][1]) * 1e12,
                  100 * (CORE_PERIODS[0][1] / CORE_PERIODS[1][1] - 1)))
    tightest = min(tables[CORE_PERIODS[1][0]], key=lambda entry: entry["mtbf_bound"])
    figure = lambda fit, scale: mtbf_years(resolution_time(tightest["period"], fit["timing"]), fit["tau"] * scale,
                                           fit["window"], 1 / tightest["period"], tightest["bound"])
    lowest = min((figure(fit, 1), fit["case"].key) for fit in fits)
    raised = min(figure(fit, 1 + TAU_MARGIN) for fit in nominal)
    paragraph("The tightest figure is that of %s at the %s and the bound rate. Over all %d cases it is lowest "
              "in case %s, at %s years. The local slope still rises slowly towards the balance, and a tau %.0f%% "
              "above the fit would lower the table's figure by a factor of %s." % (
                  tightest["instance"], CORE_PERIODS[1][0], len(fits), lowest[1], years(lowest[0]),
                  100 * TAU_MARGIN, ratio(tightest["mtbf_bound"] - raised)))
    paragraph("Not included: the clock uncertainty of the sign-off (27 ps on clk_core, 75 ps on clk_fab) would "
              "lower each MTBF by exp(u / tau) if all of it were jitter, a factor of about %.0f on clk_core. "
              "Supply noise, other corners, local variation of the cell and the clock tree's own delays were not "
              "simulated." % math.exp(27e-12 / max(fit["tau"] for fit in nominal)))
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def git_commit(folder):
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], cwd=folder, capture_output=True,
                                text=True, timeout=30).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain"], cwd=folder,
                               capture_output=True, text=True, timeout=30).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return "unknown"
    return (commit or "unknown") + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/mtbf")
    parser.add_argument("--report", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "report.txt"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--netlist")
    parser.add_argument("--osdi")
    parser.add_argument("--models")
    parser.add_argument("--liberty")
    arguments = parser.parse_args()
    start = time.time()
    try:
        version = ngspice_version()
        files = kit_files(arguments)
        liberty = read_liberty(files["liberty"])
        netlist, subcircuits, devices = cell_netlist(files["netlist"])
        work = os.path.abspath(arguments.work)
        fits = []
        by_key = {}
        for case in CASES:
            simulator = Simulator(work, files, case, arguments.jobs)
            with open(os.path.join(simulator.folder, "cell.sp"), "w") as handle:
                handle.write(netlist)
            fit = characterize(simulator, liberty)
            fits.append(fit)
            by_key[case.key] = fit
            print("mtbf: case %s, tau %.2f ps, T_w %.2f ps, fit %.3f ps rms, %d runs in %.0f s" % (
                case.key, fit["tau"] * 1e12, fit["window"] * 1e12, fit["rms"] * 1e12, fit["runs"], fit["seconds"]),
                flush=True)
        change = by_key["step"]["tau"] / by_key["rise"]["tau"] - 1
        if abs(change) > STEP_TOLERANCE:
            raise Failure("tau moves by %.1f%% at half the time step, more than %.0f%%"
                          % (100 * change, 100 * STEP_TOLERANCE))
        context = {
            "commit": git_commit(os.path.dirname(os.path.abspath(__file__))), "ngspice": version,
            "jobs": arguments.jobs, "seconds": time.time() - start, "netlist": files["netlist"],
            "models": files["models"], "liberty": files["liberty"], "subcircuits": subcircuits,
            "devices": devices, "warnings": sorted(set(name for fit in fits for name in fit["warnings"])),
        }
        report(arguments.report, fits, context)
    except Failure as failure:
        print("mtbf: FAIL, %s" % failure, file=sys.stderr)
        return 1
    print("mtbf: report written to %s in %.0f s" % (arguments.report, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
