import argparse
import os
import re
import subprocess
import sys

CHECK_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, CHECK_DIR)
import layout_files as files  # noqa: E402
import spare_check  # noqa: E402

SHIFT_DBU = 10000


def run_check(arguments):
    command = [sys.executable, os.path.join(CHECK_DIR, "spare_check.py")] + arguments
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failures = [line for line in result.stdout.splitlines() if line.startswith(("FAIL", "CANNOT RUN"))]
    return result.returncode, failures


def items(lines):
    return {line.split(":")[1].strip() for line in lines if line.startswith("FAIL: ")}


class Layout:
    """A DEF held as text, with the edits that the damaged copies need."""

    def __init__(self, text):
        self.text = text

    def section(self, name):
        start = self.text.index("\n%s " % name)
        return start, self.text.index("\nEND %s" % name, start)

    def nets(self):
        start, end = self.section("NETS")
        for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", self.text[start:end], re.M | re.S):
            yield match.group(1), match.group(2)

    def net_of(self, inst, pin):
        member = "( %s %s )" % (inst, pin)
        for net, body in self.nets():
            if member in body:
                return net
        return None

    def detach(self, inst, pin):
        start, end = self.section("NETS")
        pattern = re.compile(r"\( %s %s \) ?" % (re.escape(inst), re.escape(pin)))
        self.text = self.text[:start] + pattern.sub("", self.text[start:end]) + self.text[end:]

    def attach(self, net, inst, pin):
        start, end = self.section("NETS")
        pattern = re.compile(r"^(\s*- %s )" % re.escape(net), re.M)
        body, count = pattern.subn(lambda m: "%s( %s %s ) " % (m.group(1), inst, pin), self.text[start:end], count=1)
        if not count:
            raise RuntimeError("net %s not found" % net)
        self.text = self.text[:start] + body + self.text[end:]

    def move(self, inst, dx, dy):
        pattern = re.compile(r"(- %s \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))" % re.escape(inst))
        match = pattern.search(self.text)
        if not match:
            raise RuntimeError("component %s not found" % inst)
        place = "%d %d" % (int(match.group(2)) + dx, int(match.group(3)) + dy)
        self.text = self.text[:match.start()] + match.group(1) + place + match.group(4) + self.text[match.end():]

    def remove(self, names):
        """Drops components matching names, their pins on nets, and nets left with no pin."""
        start, end = self.section("COMPONENTS")
        body, removed = re.subn(r"^\s*- (%s) \S+ [^;]*;\n" % names, "", self.text[start:end], flags=re.M)
        body = re.sub(r"^(COMPONENTS )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - removed), body, flags=re.M)
        self.text = self.text[:start] + body + self.text[end:]
        start, end = self.section("NETS")
        body = re.sub(r"\( (?:%s) \S+ \) ?" % names, "", self.text[start:end])
        body, emptied = re.subn(r"^\s*- \S+ +(?:\+ USE \w+ )?;\n", "", body, flags=re.M)
        body = re.sub(r"^(NETS )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - emptied), body, flags=re.M)
        self.text = self.text[:start] + body + self.text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    settings = files.read_settings(args.settings)
    used = spare_check.used_pins(settings)
    text = open(args.def_file).read()
    layout = Layout(text)
    spares = sorted(set(re.findall(r"^\s*- (spare_(\d{2})_(\d{2}))_tie ", text, re.M)))
    if not spares:
        raise RuntimeError("no spare clusters in %s" % args.def_file)
    # The cases on unused spares take a cluster that the change leaves whole.
    busy = sorted({name[:len("spare_00_00")] for name in used})
    whole = [item for item in spares if item[0] not in busy]
    cluster = whole[len(whole) // 2][0]
    functional = next(net for net, body in layout.nets()
                      if body.count("(") >= 2 and "spare_" not in body and "PIN" not in body and not net.startswith("clk"))
    start, end = layout.section("COMPONENTS")
    components = dict(re.findall(r"^\s*- (\S+) (\S+) [+;]", text[start:end], re.M))
    gate = next(name for name, master in components.items() if master.startswith("ICG"))
    gated = layout.net_of(gate, "GCLK")
    # Chains are stitched at placement, so an earlier layout offers only the scan_in ports as chain nets.
    chain_nets = [net for net, body in layout.nets() if "spare_" not in body and " QN )" in body
                  and re.search(r"\( (?!spare_)\S+ SI \)", body)]
    scan_net = chain_nets[0] if chain_nets else next(net for net, body in layout.nets() if "( PIN scan_in[" in body)
    cases = [("good layout", None, None)]

    # TIES AND OUTPUTS
    def nand_input(layout):
        layout.detach("%s_nand2_0" % cluster, "A")
        layout.attach(functional, "%s_nand2_0" % cluster, "A")
    cases.append(("an input of a spare NAND moved to %s" % functional, {"ties"}, nand_input))

    def joined_output(layout):
        layout.detach("%s_nor2_1" % cluster, "Y")
        layout.attach(functional, "%s_nor2_1" % cluster, "Y")
    cases.append(("a spare NOR output joined to %s" % functional, {"ties"}, joined_output))

    # SPARE FLIP-FLOPS
    def gated_clock(layout):
        layout.detach("%s_dff" % cluster, "CLK")
        layout.attach(gated, "%s_dff" % cluster, "CLK")
    cases.append(("a spare flip-flop clocked from %s (%s)" % (gated, components[gate]), {"flip-flops"}, gated_clock))

    def scan_input(layout):
        layout.detach("%s_dff" % cluster, "SI")
        layout.attach(scan_net, "%s_dff" % cluster, "SI")
    cases.append(("a spare flip-flop's SI on the scan net %s" % scan_net, {"flip-flops"}, scan_input))

    # With more than one clk_fab spare asked for, one of them moved back to clk_core must fail.
    if int(settings.get("SPARE_FAB_FLOPS", "1")) > 1:
        flop_clocks = sorted((found, net) for net, body in layout.nets()
                             for found in re.findall(r"\( (spare_\d{2}_\d{2}_dff) CLK \)", body))
        on_fab = [name for name, net in flop_clocks if net and "clk_fab" in net]
        core_net = next(net for name, net in flop_clocks if net and "clk_core" in net)

        def fab_flop_to_core(layout):
            layout.detach(on_fab[0], "CLK")
            layout.attach(core_net, on_fab[0], "CLK")
        cases.append(("the clk_fab spare %s moved to %s, %d of %d left" % (on_fab[0], core_net, len(on_fab) - 1,
                      len(on_fab)), {"flip-flops"}, fab_flop_to_core))

    # CLUSTERS AND GRID
    cases.append(("the xor2 of %s removed" % cluster, {"clusters"},
                  lambda layout: layout.remove(re.escape(cluster + "_xor2"))))

    # The shift goes towards the core centre so that the cluster stays on the rows.
    centre_x = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+)", text, re.M).group(1)) / 2
    cluster_x = int(re.search(r"- %s_dff \S+ \+ \w+ \( (-?\d+)" % cluster, text).group(1))
    shift = SHIFT_DBU if cluster_x < centre_x else -SHIFT_DBU

    def moved_cluster(layout):
        for name in re.findall(r"^\s*- (%s_\w+) \S+ \+" % cluster, text, re.M):
            layout.move(name, shift, 0)
    cases.append(("%s moved %+.0f um in x" % (cluster, shift / 1000.0), {"grid"}, moved_cluster))

    columns = {}
    for _, column, _ in spares:
        columns[column] = columns.get(column, 0) + 1
    column = max(sorted(columns), key=lambda name: columns[name])
    cases.append(("the %d clusters of grid column %s removed" % (columns[column], column), {"grid", "coverage"},
                  lambda layout: layout.remove(r"spare_%s_\d{2}_\w+" % column)))

    # USED SPARES
    # Each case must fail on its own line of the check, given after the expected items.
    if used:
        macros = files.read_lef(files.library_paths(settings))
        listed = [(inst, pin, net) for inst in sorted(used) for pin, net in sorted(used[inst].items())
                  if inst in components and macros[components[inst]].pins.get(pin) == "INPUT"]
        if not listed:
            raise RuntimeError("SPARE_USED lists no input of a spare in %s" % args.def_file)
        inst, pin, net = listed[0]
        tie_net = layout.net_of(inst[:len("spare_00_00")] + "_tie", "L")

        def left_tied(layout):
            layout.detach(inst, pin)
            layout.attach(tie_net, inst, pin)
        cases.append(("used %s/%s left on the tie net %s" % (inst, pin, tie_net), {"used"}, left_tied,
                      r"^FAIL: used: no pin of a used spare on its cluster's tie net"))

        near = busy[0]
        free = next(name for name in sorted(components) if name.startswith(near + "_") and name not in used
                    and not name.endswith("_tie") and not name.endswith("_dff"))
        free_pin = next(name for name, way in sorted(macros[components[free]].pins.items()) if way == "INPUT")
        free_net = next(item[2] for item in listed if layout.net_of(item[0], item[1]) is not None)

        def unused_connected(layout):
            layout.detach(free, free_pin)
            layout.attach(free_net, free, free_pin)
        cases.append(("unused %s/%s moved to %s" % (free, free_pin, free_net), {"ties"}, unused_connected,
                      r"^FAIL: ties: every spare input but the flip-flop clock on its cluster's tie net"))

        inst_wrong, pin_wrong, net_wrong = listed[-1]
        other = functional if functional != net_wrong else tie_net

        def wrong_net(layout):
            layout.detach(inst_wrong, pin_wrong)
            layout.attach(other, inst_wrong, pin_wrong)
        cases.append(("used %s/%s on %s, not %s" % (inst_wrong, pin_wrong, other, net_wrong), {"used"}, wrong_net,
                      r"^FAIL: used: every listed pin on its listed net"))

        # The list itself names a spare that the layout lacks.
        stranger = "spare_99_99_inv_0"
        wider = os.path.join(args.work, "settings_stranger.mk")
        with open(wider, "w") as out:
            out.write(open(args.settings).read().rstrip("\n") + "\n\n")
            out.write("export SPARE_USED = %s %s/A:%s\n" % (settings["SPARE_USED"], stranger, functional))
        cases.append(("SPARE_USED naming %s, which the layout lacks" % stranger, {"used"}, None,
                      r"^FAIL: used: \d+ spares in SPARE_USED", wider))

    # A damaged copy counts only by FAIL lines that the good layout does not give, so that an item that
    # already fails on the good layout cannot pass a case.
    wrong = 0
    baseline = set()
    for label, expected, edit, *named in cases:
        line, case_settings = (named + [None, None])[:2]
        if edit is None:
            path = args.def_file
        else:
            copy = Layout(text)
            edit(copy)
            path = os.path.join(args.work, re.sub(r"\W+", "_", label)[:60] + ".def")
            open(path, "w").write(copy.text)
        code, failures = run_check(["--settings", case_settings or args.settings, "--def", path])
        if expected is None:
            baseline = set(failures)
            good = code == 0
            new = failures
        else:
            new = [item for item in failures if item not in baseline]
            good = code == 1 and bool(items(new) & expected)
            if line:
                matching = [item for item in new if re.search(line, item)]
                good = good and bool(matching)
                new = matching + [item for item in new if item not in matching]
        print("%s: %s: exit %d, expected %s%s" % ("ok" if good else "WRONG", label, code,
              "0" if expected is None else "a new FAIL of " + " or ".join(sorted(expected)),
              "; " + new[0] if new else ""))
        if expected is not None and new:
            print("    new failures in: %s" % ", ".join(sorted(items(new))))
        wrong += not good

    code, failures = run_check(["--settings", args.settings, "--def", os.path.join(args.work, "none.def")])
    good = code == 2
    print("%s: a missing layout: exit %d, expected 2%s" % ("ok" if good else "WRONG", code,
                                                         "; " + failures[0] if failures else ""))
    wrong += not good
    print("spare check self-test: %s" % ("PASS" if not wrong else "FAIL, %d cases wrong" % wrong))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
