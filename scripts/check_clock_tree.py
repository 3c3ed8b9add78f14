#!/usr/bin/env python3
"""Clock skew and insertion delay check

Measures the clock arrival at every clock pin, the SRAM clock pins
included, in each mode and corner, and holds each clock to a skew of
0.6 ns and an insertion delay of 2.7 ns. Skew is the latest late
arrival less the earliest early arrival, as OpenSTA's clock latency
report gives it, with no derate; insertion delay is the latest arrival
after the clock's edge at its port. openroad runs
scripts/clock_arrivals.tcl on the layout once for each mode and corner;
this script judges what it prints.

    scripts/check_clock_tree.py --def build/l1d/6_final.def \\
        --spef slow=SLOW.spef --spef fast=FAST.spef

Without --spef the wire parasitics are estimated from placement, and the
verdict says so. Clocks are always propagated: on a placed layout
without a tree the figures are those of the bare clock nets. --save
keeps the arrivals and --report judges arrivals saved before, without
openroad.

--against compares every sink's arrival, and each clock's skew and
insertion delay, with arrivals saved from another layout of the same
tree. A sink that is missing or added, or that moved by more than the
tolerance (--tolerance-ps), fails, as does a skew or insertion delay
that moved by more than it. The ECO revision is held to the base's
arrivals this way:

    scripts/check_clock_tree.py --def build/l1d_eco/6_final.def ... \\
        --against build/l1d/reports/clock_arrivals.txt

When the --settings files name READ_STRIP_MACROS and READ_STRIP_REGISTERS,
each data macro's clock lead is measured too: the mean arrival at its 64
read-bank registers less the arrival at its A_CLK pin, both late, from the
same rising edge and without derate, so the common path drops out. It is
reported in every mode and corner and must lie within CLOCK_LEAD_MIN and
CLOCK_LEAD_MAX in mode func at the slow corner. openroad then also prints
the undrated arrivals of those pins (NODERATE lines), which --save keeps, so
that --report judges the lead as well. --settings may be given more than
once, later files over earlier ones:

    scripts/check_clock_tree.py --report build/l1d_130/reports/clock_arrivals.txt \\
        --settings flow/settings.mk --settings flow/settings_130.mk

When the --settings files set SRAM_LEAD_MAX (flow/settings_dual.mk), each
SRAM clock pin is held to at most that many ns ahead of the mean arrival
of the registers on its clock, both late, with the macro pins left out of
the mean. This is judged in every mode and corner, since a larger lead
costs setup on the paths into the macros at the slow corner and hold on
their read data at the fast one. Without the setting the lead over all
macros is printed for each clock but not judged. Where the settings name
read-bank macros too (flow/settings_32k.mk), those macros are held to
their read-bank band alone, and SRAM_LEAD_MAX to every other macro.

Exit status: 0 pass, 1 fail, 2 when the check cannot run (no openroad,
a missing file, a run that fails, a missing mode or corner, a line
that cannot be read, a read-bank macro or register without an undrated
arrival, SRAM_LEAD_MAX with no SRAM clock pin beside registers on its
clock, or saved arrivals timed on other parasitics or on
other Liberty files: each block of arrivals carries a digest of the
libraries' contents).

Failing cases are kept in tests/cases/clock_tree/, for example one
register 0.7 ns late at the fast corner, which exits 1:

    scripts/check_clock_tree.py --report tests/cases/clock_tree/bad_skew.txt

tests/cases/clock_tree/run.sh runs every case with its expected result.
"""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_db  # noqa: E402
import check_floorplan  # noqa: E402

MAX_SKEW_NS = 0.6
MAX_INSERTION_NS = 2.7
MODES = {"func": "constraints/l1d_func.sdc", "shift": "constraints/l1d_shift.sdc"}
CORNERS = {"slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "_slow_1p08V_125C.lib"),
           "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "_fast_1p32V_m55C.lib")}

# Allow 10 ps between a sink's arrival and the base's. The ECO leaves every clock cell and
# clock route alone, but it reroutes signal nets beside clock wires, and their coupling moves
# the extracted arrivals. The ECO moved them by 5.2 ps at most on the rebuilt base (registers
# of the snoop buffer, slow corner) and by 6.7 ps on the release layout. 10 ps stays clear of
# that and is small beside the hold uncertainty of 50 ps.
TOLERANCE_PS = 10.0

LEAD_MODE = "func"
LEAD_CORNER = "slow"
MACRO_CLOCK_PIN = "A_CLK"
READ_BITS = 64

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x48_c2_bm_bist"]


class CannotRun(Exception):
    pass


def kit_path(*parts):
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", *parts)


def default_lefs():
    """The platform's technology LEF, which holds the via rules that the layout's power grid uses,
    then the cell and SRAM LEFs that the Makefile exports, else the kit's."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(platform, "sg13g2_tech.lef")]
    if os.environ.get("CELL_LEF"):
        return lefs + [os.environ["CELL_LEF"]] + os.environ.get("SRAM_LEFS", "").split()
    lefs.append(kit_path("sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    return lefs + [kit_path("sg13g2_sram", "lef", f"{sram}.lef") for sram in SRAMS]


def corner_libs(corner):
    """The Liberty files that the Makefile exports for a corner, else the kit's."""
    exported = os.environ.get(f"{corner.upper()}_LIBS")
    if exported:
        return exported.split()
    cells, sram_suffix = CORNERS[corner]
    libs = [kit_path("sg13g2_stdcell", "lib", cells)]
    return libs + [kit_path("sg13g2_sram", "lib", sram + sram_suffix) for sram in SRAMS]


def rc_script(settings_paths):
    """The flow's wire RC script, from the environment or the settings."""
    if os.environ.get("RC_SCRIPT"):
        return os.environ["RC_SCRIPT"]
    if all(os.path.isfile(path) for path in settings_paths):
        value = check_floorplan.read_settings_files(settings_paths).get("RC_SCRIPT", "")
        if value:
            return value
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "setRC.tcl")


def libraries_id(paths):
    """A short digest of the Liberty files' contents, in their order, which each block of
    arrivals carries, so that arrivals timed on other libraries are never compared."""
    digest = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as library:
            digest.update(hashlib.sha256(library.read()).digest())
    return digest.hexdigest()[:12]


def lead_settings(settings):
    """Macros, register buses and limits of the read-bank lead, or None when the settings name none."""
    if not settings.get("READ_STRIP_MACROS", "").strip():
        return None
    missing = [name for name in ("READ_STRIP_REGISTERS", "CLOCK_LEAD_MIN", "CLOCK_LEAD_MAX")
               if not settings.get(name, "").strip()]
    if missing:
        raise CannotRun(f"READ_STRIP_MACROS is set but {', '.join(missing)} {'is' if len(missing) == 1 else 'are'} not")
    macros = settings["READ_STRIP_MACROS"].split()
    buses = settings["READ_STRIP_REGISTERS"].split()
    if len(macros) != len(buses):
        raise CannotRun(f"READ_STRIP_MACROS names {len(macros)} macros, but READ_STRIP_REGISTERS {len(buses)} buses")
    return {"pairs": list(zip(macros, buses)), "min": float(settings["CLOCK_LEAD_MIN"]),
            "max": float(settings["CLOCK_LEAD_MAX"])}


def sram_lead_limit(settings):
    """SRAM_LEAD_MAX in ns, or None when the settings leave the SRAM lead unjudged."""
    value = settings.get("SRAM_LEAD_MAX", "").strip()
    if not value:
        return None
    try:
        return float(value)
    except ValueError:
        raise CannotRun(f"SRAM_LEAD_MAX = '{value}' is not a number")


def judge_sram_leads(pins, mode, corner, clock, limit, read_bank_macros=()):
    """Hold each SRAM clock pin of one clock, but those of the read-bank macros, to at most limit ns
    ahead of the clock's mean register. Return whether one failed and how many were judged."""
    macro_names = {pin[4] for pin in pins if pin[1] == "macro"}

    # Leave out the macro pins that openroad lists among the registers too
    registers = [pin[2] for pin in pins if pin[1] == "register" and pin[4] not in macro_names]
    if not registers or not macro_names:
        return False, 0
    mean = sum(registers) / len(registers)
    failed = False
    judged = 0
    for pin in sorted((pin for pin in pins if pin[1] == "macro"), key=lambda pin: pin[4]):
        if pin[4].rsplit("/", 1)[0] in read_bank_macros:
            continue
        lead = mean - pin[2]
        passed = round(lead, 4) <= limit
        failed = failed or not passed
        judged += 1
        print(f"{'PASS' if passed else 'FAIL'}  {mode:<5} {corner:<4} SRAM lead {pin[4]} at {pin[2]:.3f} ns, "
              f"{len(registers)} {clock} registers at {mean:.3f} ns mean, lead {lead:.3f} ns (limit {limit:g})",
              flush=True)
    return failed, judged


def run_openroad(args, modes, corners, spefs, lead):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CannotRun("openroad is not on PATH")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
    rc = rc_script(args.settings or ["flow/settings.mk"])
    lefs = args.lef or default_lefs()
    for path in lefs + [args.def_file, script, rc] + list(modes.values()):
        if not os.path.isfile(path):
            raise CannotRun(f"{path} not found")
    text = []
    for mode, sdc in modes.items():
        for corner in corners:
            libs = corner_libs(corner)
            for path in libs + ([spefs[corner]] if corner in spefs else []):
                if not os.path.isfile(path):
                    raise CannotRun(f"{path} not found")
            environment = dict(os.environ)
            environment["CT_LIBS_ID"] = libraries_id(libs)
            environment.update({
                "CT_LEFS": " ".join(lefs), "CT_LIBS": " ".join(libs), "CT_DEF": args.def_file,
                "CT_SDC": sdc, "CT_SPEF": spefs.get(corner, ""),
                "CT_RC_SCRIPT": rc,
                "CT_MODE": mode, "CT_CORNER": corner,
                "CT_LEAD_MACROS": " ".join(macro for macro, _ in lead["pairs"]) if lead else "",
                "CT_LEAD_REGISTERS": " ".join(bus for _, bus in lead["pairs"]) if lead else "",
            })
            print(f"running openroad: mode {mode}, corner {corner}", flush=True)
            try:
                result = subprocess.run([openroad, "-exit", "-no_init", "-threads", "4", script],
                                        env=environment, capture_output=True, text=True,
                                        timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise CannotRun(f"openroad timed out after {args.timeout} s (mode {mode}, corner {corner})")
            lines = [line for line in result.stdout.splitlines()
                     if re.match(r"^(BEGIN|END|PIN|NODERATE|UNCLOCKED|NOARRIVAL|IDLE|ANNOTATION) ", line)]
            errors = [line for line in (result.stdout + result.stderr).splitlines()
                      if re.match(r"^(Error|ERROR|\[ERROR)", line)]
            if result.returncode != 0 or errors:
                tail = "\n".join((errors or result.stdout.splitlines())[-5:])
                raise CannotRun(f"openroad failed (mode {mode}, corner {corner}, exit {result.returncode}):\n{tail}")
            text += lines
    return text


def parse(lines):
    blocks = {}
    current = None
    annotation = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "BEGIN":
            fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
            key = (fields.get("mode"), fields.get("corner"))
            current = {"fields": fields, "pins": [], "undrated": [], "problems": [], "idle": [], "count": None,
                       "annotation": annotation}
            blocks[key] = current
            annotation = None
        elif words[0] == "ANNOTATION" and current is None:
            annotation = dict(word.split("=", 1) for word in words[1:] if "=" in word)
        elif current is None:
            raise CannotRun(f"line {number} comes before any BEGIN: {line}")
        elif words[0] == "PIN" and len(words) == 6:
            try:
                current["pins"].append((words[1], words[2], float(words[3]), float(words[4]), words[5]))
            except ValueError:
                raise CannotRun(f"line {number}: cannot read '{line}'")
        elif words[0] == "NODERATE" and len(words) == 5:
            try:
                current["undrated"].append((words[1], words[2], float(words[3]), words[4]))
            except ValueError:
                raise CannotRun(f"line {number}: cannot read '{line}'")
        elif words[0] == "IDLE" and len(words) == 3 and words[1] == "macro":
            current["idle"].append(words[2])
        elif words[0] in ("UNCLOCKED", "NOARRIVAL") and len(words) == 3:
            current["problems"].append(f"{words[2]} ({words[1]}) has {'no clock' if words[0] == 'UNCLOCKED' else 'no arrival'}")
        elif words[0] == "END":
            fields = dict(word.split("=", 1) for word in words[1:] if "=" in word)
            current["count"] = int(fields.get("pins", -1))
            current = None
        else:
            raise CannotRun(f"line {number}: cannot read '{line}'")
    return blocks


def complete_block(blocks, mode, corner, source=""):
    block = blocks.get((mode, corner))
    if block is None:
        raise CannotRun(f"no arrivals{source} for mode {mode}, corner {corner}")
    if block["count"] is None:
        raise CannotRun(f"the arrivals{source} for mode {mode}, corner {corner} end early")
    if block["count"] != len(block["pins"]):
        raise CannotRun(f"mode {mode}, corner {corner}{source}: {len(block['pins'])} pins read, "
                        f"{block['count']} printed")
    return block


def clock_figures(pins):
    """Latest and earliest pin of one clock, and its skew."""
    latest = max(pins, key=lambda pin: pin[2])
    earliest = min(pins, key=lambda pin: pin[3])
    return latest, earliest, latest[2] - earliest[3]


def read_bank_lead(block, macro, bus):
    """A macro's lead over its read-bank registers from the undrated arrivals, or why there is none."""
    clock_pins = [entry for entry in block["undrated"]
                  if entry[1] == "macro" and entry[3] == f"{macro}/{MACRO_CLOCK_PIN}"]
    if not clock_pins:
        return None, f"no undrated arrival at {macro}/{MACRO_CLOCK_PIN}"
    clock, _, clock_arrival, _ = clock_pins[0]

    # Take the registers of each read bit on the macro's own clock
    pattern = re.compile(re.escape(bus) + r"\[(\d+)\](\$\S*)?/\S+$")
    bits = {}
    for entry in block["undrated"]:
        match = pattern.match(entry[3]) if entry[1] == "register" and entry[0] == clock else None
        if match and int(match.group(1)) < READ_BITS:
            bits.setdefault(int(match.group(1)), []).append(entry[2])
    missing = [bit for bit in range(READ_BITS) if bit not in bits]
    if missing:
        return None, (f"no undrated {clock} arrival at {len(missing)} of the {READ_BITS} registers of {bus}, "
                      f"first {bus}[{missing[0]}]")
    arrivals = [value for values in bits.values() for value in values]
    mean = sum(arrivals) / len(arrivals)
    return (clock, len(arrivals), mean, clock_arrival, mean - clock_arrival), None


def judge_leads(block, mode, corner, lead):
    """Print each data macro's lead, and judge it in the lead's own mode and corner."""
    failed = False
    missing = []
    judged = mode == LEAD_MODE and corner == LEAD_CORNER
    for macro, bus in lead["pairs"]:
        figures, problem = read_bank_lead(block, macro, bus)
        if figures is None:
            print(f"n/a   {mode:<5} {corner:<4} lead      {macro}: {problem}")
            missing.append(f"mode {mode}, corner {corner}: {problem}")
            continue
        clock, count, mean, clock_arrival, value = figures
        passed = lead["min"] <= round(value, 4) <= lead["max"]
        verdict = ("PASS" if passed else "FAIL") if judged else "note"
        failed = failed or (judged and not passed)
        limits = f"limits {lead['min']:g} to {lead['max']:g} ns" if judged else f"judged at {LEAD_MODE} {LEAD_CORNER}"
        print(f"{verdict}  {mode:<5} {corner:<4} lead      {macro}: {count} {bus} registers at {mean:.3f} ns, "
              f"{MACRO_CLOCK_PIN} at {clock_arrival:.3f} ns, lead {value:.3f} ns ({clock}, no derate; {limits})",
              flush=True)
    return failed, missing


def judge(blocks, modes, corners, read_bank=None, sram_lead_max=None):
    failed = False
    notes = set()
    missing = []
    sram_pins = 0
    for mode in modes:
        for corner in corners:
            block = complete_block(blocks, mode, corner)
            fields = block["fields"]
            notes.add((fields.get("clocks"), fields.get("parasitics")))

            # Extracted parasitics must cover every driver
            if fields.get("parasitics") == "spef":
                annotation = block["annotation"]
                if annotation is None:
                    raise CannotRun(f"mode {mode}, corner {corner}: no annotation count for the SPEF")
                bare = int(annotation.get("unannotated", -1)) + int(annotation.get("partial", -1))
                if bare != 0:
                    raise CannotRun(f"mode {mode}, corner {corner}: the SPEF leaves {annotation.get('unannotated')} "
                                    f"drivers bare and {annotation.get('partial')} partly bare")
            for problem in block["problems"]:
                print(f"FAIL  {mode:<5} {corner:<4} {problem}")
                failed = True

            if block["idle"]:
                print(f"note  {mode:<5} {corner:<4} {len(block['idle'])} macro clock pins reach no clock "
                      f"(tied), first {block['idle'][0]}")

            # Every macro needs its clock pin among the sinks
            macros = int(fields.get("macros", 0))
            macro_pins = {pin[4].rsplit("/", 1)[0] for pin in block["pins"] if pin[1] == "macro"}
            if len(macro_pins) < macros:
                print(f"FAIL  {mode:<5} {corner:<4} clock pins found on {len(macro_pins)} of {macros} macros")
                failed = True

            clocks = sorted({pin[0] for pin in block["pins"]})
            if not clocks:
                print(f"FAIL  {mode:<5} {corner:<4} no clock pin was found")
                failed = True
            for clock in clocks:
                pins = [pin for pin in block["pins"] if pin[0] == clock]
                latest, earliest, skew = clock_figures(pins)
                registers = [pin[2] for pin in pins if pin[1] == "register"]
                macro_arrivals = [pin[2] for pin in pins if pin[1] == "macro"]
                passed = skew <= MAX_SKEW_NS and latest[2] <= MAX_INSERTION_NS
                failed = failed or not passed
                lead = ""
                if registers and macro_arrivals:
                    lead = f", SRAM lead {sum(registers) / len(registers) - sum(macro_arrivals) / len(macro_arrivals):.3f} ns"
                print(f"{'PASS' if passed else 'FAIL'}  {mode:<5} {corner:<4} {clock:<9} "
                      f"{len(registers)} registers, {len(macro_arrivals)} macro pins: "
                      f"insertion {latest[2]:.3f} ns (limit {MAX_INSERTION_NS}), "
                      f"skew {skew:.3f} ns (limit {MAX_SKEW_NS}){lead}", flush=True)
                if not passed:
                    print(f"      latest {latest[4]} {latest[2]:.3f} ns, earliest {earliest[4]} {earliest[3]:.3f} ns")
                if sram_lead_max is not None:
                    read_bank_macros = {macro for macro, _ in read_bank["pairs"]} if read_bank else set()
                    lead_failed, judged = judge_sram_leads(pins, mode, corner, clock, sram_lead_max,
                                                           read_bank_macros)
                    failed = failed or lead_failed
                    sram_pins += judged

            if read_bank:
                lead_failed, lead_missing = judge_leads(block, mode, corner, read_bank)
                failed = failed or lead_failed
                missing += lead_missing

    # A lead that cannot be measured is no pass
    if missing:
        raise CannotRun(f"{len(missing)} read-bank leads cannot be measured, first {missing[0]}")
    if sram_lead_max is not None and not sram_pins:
        raise CannotRun("SRAM_LEAD_MAX is set, but no SRAM clock pin shares a clock with registers")
    return failed, notes


def sinks(count):
    return f"{count} sink{'' if count == 1 else 's'}"


def listed(names, limit=10):
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare(blocks, saved, modes, corners, tolerance_ps):
    failed = False
    for mode in modes:
        for corner in corners:
            block = blocks[(mode, corner)]
            base = complete_block(saved, mode, corner, " saved")
            for field in ("clocks", "parasitics", "libraries"):
                if block["fields"].get(field) != base["fields"].get(field):
                    raise CannotRun(f"mode {mode}, corner {corner}: {field} {block['fields'].get(field)}, "
                                    f"but the saved arrivals have {base['fields'].get(field)}")

            # Match sinks by clock and pin
            pins = {(pin[0], pin[4]): pin for pin in block["pins"]}
            base_pins = {(pin[0], pin[4]): pin for pin in base["pins"]}
            missing = sorted(f"{name} ({clock})" for clock, name in base_pins.keys() - pins.keys())
            added = sorted(f"{name} ({clock})" for clock, name in pins.keys() - base_pins.keys())
            if missing:
                print(f"FAIL  {mode:<5} {corner:<4} {sinks(len(missing))} missing: {listed(missing)}")
                failed = True
            if added:
                print(f"FAIL  {mode:<5} {corner:<4} {sinks(len(added))} added: {listed(added)}")
                failed = True

            # Compare each common sink's late and early arrival
            changes = []
            for key in pins.keys() & base_pins.keys():
                late = (pins[key][2] - base_pins[key][2]) * 1000
                early = (pins[key][3] - base_pins[key][3]) * 1000
                change = max(late, early, key=abs)
                changes.append((round(abs(change), 1), change, key[1]))
            changes.sort(reverse=True)
            over = [change for change in changes if change[0] > tolerance_ps]
            for _, change, name in over[:10]:
                print(f"FAIL  {mode:<5} {corner:<4} {name} moved {change:+.1f} ps (tolerance {tolerance_ps:g})")
            if len(over) > 10:
                print(f"FAIL  {mode:<5} {corner:<4} and {sinks(len(over) - 10)} more over the tolerance")
            failed = failed or bool(over)
            largest = f", largest {changes[0][1]:+.1f} ps at {changes[0][2]}" if changes else ""
            print(f"{'PASS' if not over else 'FAIL'}  {mode:<5} {corner:<4} {sinks(len(changes))} compared, "
                  f"{len(over)} over {tolerance_ps:g} ps{largest}", flush=True)

            # Compare each clock's insertion delay and skew
            for clock in sorted({pin[0] for pin in base["pins"]} | {pin[0] for pin in block["pins"]}):
                clock_pins = [pin for pin in block["pins"] if pin[0] == clock]
                base_clock_pins = [pin for pin in base["pins"] if pin[0] == clock]
                if not clock_pins or not base_clock_pins:
                    print(f"FAIL  {mode:<5} {corner:<4} {clock:<9} has sinks in only one of the layouts")
                    failed = True
                    continue
                latest, _, skew = clock_figures(clock_pins)
                base_latest, _, base_skew = clock_figures(base_clock_pins)
                insertion_change = (latest[2] - base_latest[2]) * 1000
                skew_change = (skew - base_skew) * 1000
                passed = round(abs(insertion_change), 1) <= tolerance_ps and round(abs(skew_change), 1) <= tolerance_ps
                failed = failed or not passed
                print(f"{'PASS' if passed else 'FAIL'}  {mode:<5} {corner:<4} {clock:<9} "
                      f"insertion {latest[2]:.3f} ns against {base_latest[2]:.3f} ({insertion_change:+.1f} ps), "
                      f"skew {skew:.3f} ns against {base_skew:.3f} ({skew_change:+.1f} ps)", flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout", nargs="?", help="DEF with its clock tree (or give --def)")
    parser.add_argument("--def", dest="def_file", help="DEF with its clock tree")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files (default: the platform's technology LEF, then CELL_LEF and SRAM_LEFS "
                             "from the environment, else the kit's)")
    parser.add_argument("--settings", action="append",
                        help="flow settings, for RC_SCRIPT and the read-bank lead, more than once for a level's "
                             "own settings over the base's (default flow/settings.mk, for RC_SCRIPT alone)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="extracted parasitics")
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=SDC",
                        help="modes and their SDC (default: func and shift from constraints/)")
    parser.add_argument("--corner", action="append", default=[], choices=sorted(CORNERS),
                        help="corners (default: slow and fast)")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each openroad run")
    parser.add_argument("--save", help="write the arrivals to this file")
    parser.add_argument("--report", help="judge arrivals saved before, without openroad")
    parser.add_argument("--against", metavar="SAVED", help="compare the arrivals with these saved arrivals")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS,
                        help=f"largest change of an arrival, skew or insertion delay (default {TOLERANCE_PS:g})")
    args = parser.parse_args()
    args.def_file = args.def_file or args.layout

    modes = dict(item.split("=", 1) for item in args.mode) if args.mode else dict(MODES)
    corners = args.corner or list(CORNERS)
    try:
        spefs = dict(item.split("=", 1) for item in args.spef)
        if args.against and not os.path.isfile(args.against):
            raise CannotRun(f"{args.against} not found")
        if args.against and args.save and os.path.abspath(args.against) == os.path.abspath(args.save):
            raise CannotRun("--save would overwrite the arrivals that --against reads")

        # Read the lead's macros and limits only from settings that were given
        lead = None
        sram_lead_max = None
        if args.settings:
            print(f"reading {', '.join(args.settings)}", flush=True)
            try:
                settings = check_floorplan.read_settings_files(args.settings)
            except layout_db.ParseError as error:
                raise CannotRun(str(error))
            lead = lead_settings(settings)
            sram_lead_max = sram_lead_limit(settings)
        if lead and (LEAD_MODE not in modes or LEAD_CORNER not in corners):
            raise CannotRun(f"the read-bank lead is judged in mode {LEAD_MODE} at corner {LEAD_CORNER}, "
                            "which this run leaves out")
        if args.report:
            if not os.path.isfile(args.report):
                raise CannotRun(f"{args.report} not found")
            print(f"reading {args.report}", flush=True)
            with open(args.report) as handle:
                lines = handle.read().splitlines()
        elif args.def_file:
            lines = run_openroad(args, modes, corners, spefs, lead)
            if args.save:
                with open(args.save, "w") as handle:
                    handle.write("\n".join(lines) + "\n")
        else:
            raise CannotRun("give --def or --report")
        blocks = parse(lines)
        failed, notes = judge(blocks, modes, corners, lead, sram_lead_max)

        # Hold the tree to the saved arrivals
        if args.against:
            print(f"comparing with {args.against}", flush=True)
            with open(args.against) as handle:
                saved = parse(handle.read().splitlines())
            failed = compare(blocks, saved, modes, corners, args.tolerance_ps) or failed
    except (CannotRun, OSError, ValueError) as error:
        print(f"CLOCK TREE CHECK CANNOT RUN: {error}")
        return 2

    how = "; ".join(f"{clocks} clocks, parasitics from {parasitics}" for clocks, parasitics in sorted(notes))
    if lead:
        how += f"; read-bank leads of {len(lead['pairs'])} macros judged in {LEAD_MODE} at {LEAD_CORNER}"
    if sram_lead_max is not None:
        how += f"; SRAM leads within {sram_lead_max:g} ns in every mode and corner"
    if args.against:
        how += f"; against {args.against} within {args.tolerance_ps:g} ps"
    if any(clocks != "propagated" or parasitics != "spef" for clocks, parasitics in notes):
        how += "; an estimate, not a sign-off figure"
    if failed:
        print(f"CLOCK TREE CHECK FAIL ({how})")
        return 1
    print(f"CLOCK TREE CHECK PASS ({how})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
