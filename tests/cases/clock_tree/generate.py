#!/usr/bin/env python3
"""Saved clock arrivals for the read-bank lead

Writes lead_good.txt, arrivals of the block's seven SRAM clock pins, the
four read banks and a few other registers in both modes and corners, with
the undrated arrivals that the lead is measured on, and one file for each
defect next to it. settings_lead.mk names the macros, buses and limits.
sram_lead_good.txt and sram_lead_large.txt hold every SRAM clock pin
against the mean register of clk, with the limit in settings_sram_lead.mk.
lead_tag_early.txt has the read-bank leads of lead_good.txt and the
physical tags' clock pin 0.23 ns ahead of the mean register, for both
settings together. Run it from this folder.
"""

DERATE_LATE = 1.05
DERATE_EARLY = 0.95
FAST_SCALE = 0.45
LIBRARIES = "b1ea5c5e544c"
PAIRS = [("u_data_way0_even.u_macro", "u_read_bank_even.way0_held"),
         ("u_data_way1_even.u_macro", "u_read_bank_even.way1_held"),
         ("u_data_way0_odd.u_macro", "u_read_bank_odd.way0_held"),
         ("u_data_way1_odd.u_macro", "u_read_bank_odd.way1_held")]
TAGS = ["u_ptag.u_macro", "u_vtag0.u_macro", "u_vtag1.u_macro"]
LEADS = {macro: 0.18 + 0.01 * index for index, (macro, _) in enumerate(PAIRS)}
LEAD_MIN = 0.15
LEAD_MAX = 0.25


def block(mode, corner, leads, drop_macro=None, drop_register=None, tag_arrivals=None):
    """One mode and corner: PIN lines with derates, NODERATE lines without."""
    scale = 1.0 if corner == "slow" else FAST_SCALE
    sinks = []

    # Macro clock pins near 1.30 ns, each read bank its lead later with a spread of +/- 30 ps
    for index, (macro, bus) in enumerate(PAIRS):
        if macro == drop_macro:
            continue
        clock_arrival = 1.30 + 0.01 * index
        sinks.append(("macro", f"{macro}/A_CLK", clock_arrival))
        lead = leads[macro] if corner == "slow" and mode == "func" else leads[macro] * 0.9
        for bit in range(64):
            spread = 0.03 * ((bit % 8) - 3.5) / 3.5
            sinks.append(("register", f"{bus}[{bit}]$_DFF_PN0_/CLK", clock_arrival + lead + spread))
    for index, macro in enumerate(TAGS):
        sinks.append(("macro", f"{macro}/A_CLK", (tag_arrivals or {}).get(macro, 1.32 + 0.01 * index)))
    for bit in range(16):
        sinks.append(("register", f"u_fill.line_addr[{bit}]$_DFFE_PN0P_/CLK", 1.40 + 0.005 * bit))
    sinks = [(kind, name, arrival * scale) for kind, name, arrival in sinks]

    # Print the macros' clock pins twice, as openroad finds them among the registers too
    lines = ["ANNOTATION unannotated=0 partial=0",
             f"BEGIN mode={mode} corner={corner} clocks=propagated parasitics=spef "
             f"macros={len(PAIRS) + len(TAGS) - (1 if drop_macro else 0)} libraries={LIBRARIES}"]
    pins = 0
    for kind, name, arrival in sinks:
        for listed in (["register", "macro"] if kind == "macro" else ["register"]):
            lines.append(f"PIN clk {listed} {arrival * DERATE_LATE:.4f} {arrival * DERATE_EARLY:.4f} {name}")
            pins += 1
        if kind == "macro":
            lines.append(f"IDLE macro {name.replace('A_CLK', 'A_BIST_CLK')}")
    read_banks = tuple(f"{bus}[" for _, bus in PAIRS)
    for kind, name, arrival in sinks:
        wanted = (kind == "macro" and name.split("/")[0] in dict(PAIRS)) or name.startswith(read_banks)
        if wanted and name != drop_register:
            lines.append(f"NODERATE clk {kind} {arrival:.4f} {name}")
    lines.append(f"END mode={mode} corner={corner} pins={pins}")
    return lines


def arrivals(title, **defect):
    leads = dict(LEADS)
    leads.update(defect.pop("leads", {}))
    lines = [f"# {title}"]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            lines += block(mode, corner, leads, **defect)
    return "\n".join(lines) + "\n"


# Every SRAM clock pin against the mean register of its clock
SRAM_MACROS = [macro for macro, _ in PAIRS] + TAGS
SRAM_LEADS = {macro: 0.10 + 0.015 * index for index, macro in enumerate(SRAM_MACROS)}
SRAM_LEAD_MAX = 0.2
REGISTER_MEAN = 1.50


def sram_block(mode, corner, leads):
    """One mode and corner: 200 clk registers around 1.50 ns late at slow, each SRAM its lead ahead,
    and a ring clock with registers alone."""
    scale = 1.0 if corner == "slow" else FAST_SCALE
    sinks = [("clk", "register", f"u_core.state_reg[{bit}]$_DFF_PN0_/CLK",
              REGISTER_MEAN + 0.05 * ((bit % 11) - 5) / 5) for bit in range(200)]
    sinks += [("clk", "macro", f"{macro}/A_CLK", REGISTER_MEAN - leads[macro]) for macro in SRAM_MACROS]
    sinks += [("ring_clk", "register", f"u_ring.shift_reg[{bit}]$_DFF_PN0_/CLK", 0.50 + 0.002 * bit)
              for bit in range(8)]
    lines = ["ANNOTATION unannotated=0 partial=0",
             f"BEGIN mode={mode} corner={corner} clocks=propagated parasitics=spef "
             f"macros={len(SRAM_MACROS)} libraries={LIBRARIES}"]
    pins = 0
    for clock, kind, name, arrival in sinks:
        late = arrival * scale
        for listed in (["register", "macro"] if kind == "macro" else ["register"]):
            lines.append(f"PIN {clock} {listed} {late:.4f} {late * DERATE_EARLY:.4f} {name}")
            pins += 1
        if kind == "macro":
            lines.append(f"IDLE macro {name.replace('A_CLK', 'A_BIST_CLK')}")
    lines.append(f"END mode={mode} corner={corner} pins={pins}")
    return lines


def sram_arrivals(title, leads=None):
    lines = [f"# {title}"]
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            lines += sram_block(mode, corner, {**SRAM_LEADS, **(leads or {})})
    return "\n".join(lines) + "\n"


def main():
    cases = {
        "lead_good.txt": arrivals("Read-bank leads of 0.18 to 0.21 ns at slow"),
        "lead_small.txt": arrivals("Odd way 1 leads its read bank by 0.08 ns at slow",
                                   leads={"u_data_way1_odd.u_macro": 0.08}),
        "lead_large.txt": arrivals("Even way 0 leads its read bank by 0.30 ns at slow",
                                   leads={"u_data_way0_even.u_macro": 0.30}),
        "lead_missing_macro.txt": arrivals("Odd way 0 is missing from the arrivals",
                                           drop_macro="u_data_way0_odd.u_macro"),
        "lead_missing_register.txt": arrivals("One read-bank register has no undrated arrival",
                                              drop_register="u_read_bank_even.way1_held[40]$_DFF_PN0_/CLK"),
        "lead_tag_early.txt": arrivals("The physical tags' clock pin 0.23 ns ahead of the clk registers at slow",
                                       tag_arrivals={"u_ptag.u_macro": 1.29}),
        "sram_lead_good.txt": sram_arrivals("SRAM clock pins 0.10 to 0.19 ns ahead of the clk registers at slow"),
        "sram_lead_large.txt": sram_arrivals("The physical tags' clock pin 0.25 ns ahead of the clk registers at slow",
                                             leads={"u_ptag.u_macro": 0.25}),
        "settings_sram_lead.mk": "\n".join(["# Clock tree", f"export SRAM_LEAD_MAX = {SRAM_LEAD_MAX}", ""]),
        "settings_lead.mk": "\n".join([
            "# Read-bank strip",
            f"export READ_STRIP_MACROS = {' '.join(macro for macro, _ in PAIRS)}",
            f"export READ_STRIP_REGISTERS = {' '.join(bus for _, bus in PAIRS)}",
            "",
            "# Clock tree",
            f"export CLOCK_LEAD_MIN = {LEAD_MIN}",
            f"export CLOCK_LEAD_MAX = {LEAD_MAX}",
            "",
        ]),
    }
    for name, text in cases.items():
        with open(name, "w") as handle:
            handle.write(text)
        print(f"wrote {name}")


if __name__ == "__main__":
    main()
