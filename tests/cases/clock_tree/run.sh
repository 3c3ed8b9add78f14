#!/bin/sh
# Run the clock tree check on every case and compare with the expected result
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock_tree
failed=0

# The ring's small layout was made with the open flow's platform views. Its two SPEF files
# hold parasitics estimated from placement, one with the clock nets and one without.
lefs=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef

# The read-bank lead's and the SRAM lead's arrivals and settings are written by generate.py
# in this folder.

# Keep the ring's arrivals on its SPEF for the comparisons further down
saved=$(mktemp -d)
trap 'rm -rf "$saved"' EXIT

# Each row: expected exit status, options
while read -r status options; do
    [ -z "$status" ] && continue
    # shellcheck disable=SC2086
    output=$(python3 scripts/check_clock_tree.py $options 2>&1)
    result=$?
    if [ "$result" -ne "$status" ]; then
        echo "FAIL $options: exit $result, expected $status"
        printf '%s\n' "$output" | tail -3
        failed=1
    else
        echo "ok   $options: exit $result"
    fi
done <<CASES
0 --report $cases/good.txt
1 --report $cases/bad_skew.txt
1 --report $cases/bad_insertion.txt
1 --report $cases/bad_macro_clock.txt
1 --report $cases/bad_unclocked.txt
2 --report $cases/bad_missing_corner.txt
2 --report $cases/bad_unparsed.txt
2 --report $cases/bad_truncated.txt
2 --report $cases/bad_bare_spef.txt
2 --report $cases/missing.txt
0 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc
0 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc --spef slow=$cases/ring_cts.spef --spef fast=$cases/ring_cts.spef --save $saved/ring_arrivals.txt
2 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc --spef slow=$cases/ring_cts_no_clock.spef --spef fast=$cases/ring_cts_no_clock.spef
2 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/missing.sdc
0 --report $cases/good.txt --against $cases/good.txt
0 --report $cases/eco_within.txt --against $cases/good.txt
1 --report $cases/eco_late_sink.txt --against $cases/good.txt
0 --report $cases/eco_late_sink.txt --against $cases/good.txt --tolerance-ps 25
1 --report $cases/eco_missing_sink.txt --against $cases/good.txt
1 --report $cases/eco_added_sink.txt --against $cases/good.txt
1 --report $cases/eco_wider_skew.txt --against $cases/good.txt
2 --report $cases/eco_other_libraries.txt --against $cases/good.txt
2 --report $cases/good.txt --against $cases/missing.txt
2 --report $cases/good.txt --against $cases/bad_missing_corner.txt
2 --report $cases/good.txt --against $cases/bad_truncated.txt
0 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc --spef slow=$cases/ring_cts.spef --spef fast=$cases/ring_cts.spef --against $saved/ring_arrivals.txt
2 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc --against $saved/ring_arrivals.txt
0 --report $cases/lead_good.txt --settings $cases/settings_lead.mk
0 --report $cases/lead_good.txt --settings flow/settings.mk --settings flow/settings_130.mk
1 --report $cases/lead_small.txt --settings $cases/settings_lead.mk
1 --report $cases/lead_large.txt --settings $cases/settings_lead.mk
2 --report $cases/lead_missing_macro.txt --settings $cases/settings_lead.mk
2 --report $cases/lead_missing_register.txt --settings $cases/settings_lead.mk
2 --report $cases/good.txt --settings $cases/settings_lead.mk
2 --report $cases/lead_good.txt --settings $cases/settings_lead.mk --corner fast
0 --report $cases/lead_small.txt
0 --report $cases/lead_large.txt --settings flow/settings.mk
2 --report $cases/lead_good.txt --settings $cases/missing.mk
0 --report $cases/lead_good.txt --against $cases/lead_good.txt --settings $cases/settings_lead.mk
0 --report $cases/sram_lead_good.txt --settings $cases/settings_sram_lead.mk
1 --report $cases/sram_lead_large.txt --settings $cases/settings_sram_lead.mk
1 --report $cases/sram_lead_large.txt --settings flow/settings.mk --settings flow/settings_dual.mk
0 --report $cases/sram_lead_large.txt
0 --report $cases/sram_lead_large.txt --settings flow/settings.mk
0 --report $cases/lead_good.txt --settings $cases/settings_lead.mk --settings $cases/settings_sram_lead.mk
1 --report $cases/lead_tag_early.txt --settings $cases/settings_lead.mk --settings $cases/settings_sram_lead.mk
1 --report $cases/lead_tag_early.txt --settings flow/settings.mk --settings flow/settings_32k.mk
1 --report $cases/lead_large.txt --settings flow/settings.mk --settings flow/settings_32k.mk
2 --def $cases/ring_cts.def --lef $lefs/sg13g2_tech.lef --lef $lefs/sg13g2_stdcell.lef --mode func=$cases/ring.sdc --mode shift=$cases/ring.sdc --settings $cases/settings_sram_lead.mk
CASES

if [ "$failed" -ne 0 ]; then
    echo "CLOCK TREE CASES FAIL"
    exit 1
fi
echo "CLOCK TREE CASES PASS"
