Runs
====

Each row is one run of the flow or of sign-off that decided something. Slack is at
the slow corner (SS, 0.63 V, 100 C) for setup and at the fast corner for hold, in ps,
with 5% OCV and the specification's uncertainty. Placement-stage timing uses ideal
clocks. A record of each run is in the file named in the last column.

=====  ========  ===========  ==============  ======  =====  =====  ========  =====  ==========  ===============================
Run    Commit    Level        Stage reached   WNS     TNS    Hold   Overflow  DRC    Area um2    Record
=====  ========  ===========  ==============  ======  =====  =====  ========  =====  ==========  ===============================
R01    e93c75e   asu_bank     synthesis       --      --     --     --        --     3,461       ``01_first_synthesis.rst``
R01    2f685a4   asu_ingress  synthesis       --      --     --     --        --     10,277      ``01_first_synthesis.rst``
R01    f6b8dbd   asu_top      synthesis       --      --     --     --        --     970         ``01_first_synthesis.rst``
R02    ce0726a   asu_bank     synthesis       --      --     --     --        --     4,133       ``02_replay_depth.rst``
R03    36007dc   asu_bank     placement       +76     0      --     --        --     4,133       ``03_partition_placement.rst``
R03    36007dc   asu_ingress  placement       +33     0      --     --        --     10,277      ``03_partition_placement.rst``
R04    260e439   asu_top      placement       -269    -516   --     0         --     1,899       ``04_top_placement.rst``
R05    e200d77   (bench)      RTL             --      --     --     --        --     --          ``05_hit_latency.rst``
R06    e200d77   asu_ingress  placement       +12     0      --     --        --     10,363      ``05_hit_latency.rst``
R07    bebdcbe   asu_bank     routed, GDS     +19     0      +3.8   0         0      4,006       ``07_bank_signoff.rst``
R08    bebdcbe   asu_ingress  routed, GDS     +15     0      +8.5   0         0      13,515      ``08_ingress_signoff.rst``
R09    bb82000   asu_top      routed, GDS     +108.5  0      +7.9   0         0      2,516       ``09_top_signoff.rst``
R10    bb82000   asu_bank     sign-off PASS   +19     0      +3.8   0         0      4,006       ``10_bank_pass.rst``
R11    c5c3e30   asu_ingress  sign-off PASS   +15     0      +8.5   0         0      13,515      ``11_ingress_pass.rst``
R12    f1a39bc   asu_top      routed, IR      +80     0      -0.6   0         0      --          ``12_top_ir_grid.rst``
R13    a57a90d   asu_top      placement       +186    0      --     0         --     1,811       ``13_top_outline.rst``
R13    0948ab1   asu_top      routed, GDS     +92.2   0      +10.6  0         0      2,210       ``13_top_outline.rst``
R14    0948ab1   asu_bank     routed, GDS     +8.4    0      +8.4   0         0      3,799       ``14_scan_leaf.rst``
R14    0948ab1   asu_ingress  routed, GDS     +3.9    0      +8.0   0         0      13,340      ``14_scan_leaf.rst``
R15    0948ab1   asu_top      routed, IR      --      --     --     --        --     --          ``15_top_ir.rst``
R16    57b0e48   asu_bank     sign-off PASS   +4.2    0      +8.1   0         0      3,799       ``16_clean_signoff.rst``
R16    57b0e48   asu_ingress  sign-off PASS   +8.3    0      +7.6   0         0      13,340      ``16_clean_signoff.rst``
R16    57b0e48   asu_top      sign-off PASS   +92.4   0      +10.1  0         0      2,211       ``16_clean_signoff.rst``
R17    18f6bd1   asu_top      IR              --      --     --     --        --     --          ``17_top_ir_power.rst``
R18    18f6bd1   asu_bank     ECO, PASS       +5.3    0      +8.1   0         0      3,819       ``18_eco_bank.rst``
R19    dfa5d7b   asu_top      ECO, OPEN       +92.4   0      +10.1  0         0      2,211       ``19_eco_top.rst``
R20    caccc4b   asu_bank     release PASS    +4.2    0      +8.1   0         0      3,799       ``20_release.rst``
R20    caccc4b   asu_ingress  release PASS    +8.3    0      +7.6   0         0      13,340      ``20_release.rst``
R20    caccc4b   asu_top      release PASS    +92.4   0      +10.1  0         0      2,211       ``20_release.rst``
R20    caccc4b   asu_bank     ECO, rel. PASS  +5.3    0      +8.1   0         0      3,819       ``20_release.rst``
R20    caccc4b   asu_top      ECO, OPEN       +92.4   0      +10.1  0         0      2,211       ``20_release.rst``
R21    477c505   (bench)      mutants         --      --     --     --        --     --          ``21_mutant_tests.rst``
R22    fb38d99   asu_bank     release PASS    +4.2    0      +8.1   0         0      3,799       ``22_release_1_1.rst``
R22    fb38d99   asu_ingress  release PASS    +8.3    0      +7.6   0         0      13,340      ``22_release_1_1.rst``
R22    fb38d99   asu_top      release PASS    +92.4   0      +10.1  0         0      2,211       ``22_release_1_1.rst``
R22    fb38d99   asu_bank     ECO, rel. PASS  +5.3    0      +8.1   0         0      3,819       ``22_release_1_1.rst``
R22    fb38d99   asu_top      ECO, rel. PASS  +92.4   0      +10.1  0         0      2,211       ``22_release_1_1.rst``
R23    b1f8070   asu_bank     sign-off PASS   +7.5    0      +9.4   0         0      3,872       ``23_spares_metal_eco.rst``
R23    b1f8070   asu_ingress  sign-off PASS   +10.5   0      +5.2   0         0      13,458      ``23_spares_metal_eco.rst``
R23    b1f8070   asu_top      sign-off PASS   +82.8   0      +8.1   0         0      2,557       ``23_spares_metal_eco.rst``
R23    b1f8070   asu_bank     ECO, PASS       +6.4    0      +9.4   0         0      3,872       ``23_spares_metal_eco.rst``
R23    b1f8070   asu_top      ECO, FAIL       +82.8   0      +8.1   0         0      2,557       ``23_spares_metal_eco.rst``
R24    62ad6be   asu_bank     release PASS    +7.5    0      +9.4   0         0      3,872       ``24_release_2_0.rst``
R24    62ad6be   asu_ingress  release PASS    +10.5   0      +5.2   0         0      13,458      ``24_release_2_0.rst``
R24    62ad6be   asu_top      release PASS    +82.8   0      +8.1   0         0      2,557       ``24_release_2_0.rst``
R24    62ad6be   asu_bank     ECO, rel. PASS  +6.4    0      +9.4   0         0      3,872       ``24_release_2_0.rst``
R24    62ad6be   asu_top      ECO, OPEN       +82.8   0      +8.1   0         0      2,557       ``24_release_2_0.rst``
R25    0352654   asu_bank     ECO, PASS       +5.9    0      +9.4   0         0      3,872       ``25_eco_extraction.rst``
R25    0352654   asu_top      ECO, PASS       +82.8   0      +8.1   0         0      2,557       ``25_eco_extraction.rst``
R26    d60d0eb   asu_bank     release PASS    +7.5    0      +9.4   0         0      3,872       ``26_release_2_1.rst``
R26    d60d0eb   asu_ingress  release PASS    +10.5   0      +5.2   0         0      13,458      ``26_release_2_1.rst``
R26    d60d0eb   asu_top      release PASS    +82.8   0      +8.1   0         0      2,557       ``26_release_2_1.rst``
R26    d60d0eb   asu_bank     ECO, rel. PASS  +5.9    0      +9.4   0         0      3,872       ``26_release_2_1.rst``
R26    d60d0eb   asu_top      ECO, rel. PASS  +82.8   0      +8.1   0         0      2,557       ``26_release_2_1.rst``
R27    503a456   asu_bank     sign-off power  --      --     --     --        --     --          ``27_power_baseline.rst``
R27    503a456   asu_ingress  sign-off power  --      --     --     --        --     --          ``27_power_baseline.rst``
R27    503a456   asu_top      sign-off power  --      --     --     --        --     --          ``27_power_baseline.rst``
R28    0076cf0   asu_bank     routed, slack   +1.0    0      +9.3   0         0      3,858       ``28_flow_modes.rst``
R28    0076cf0   asu_ingress  routed, slack   +5.6    0      +4.4   0         0      13,453      ``28_flow_modes.rst``
R28    0076cf0   asu_top      routed, slack   +119.4  0      +7.2   0         0      2,396       ``28_flow_modes.rst``
R28    0076cf0   asu_bank     ECO, slack FAIL -2.0    -2.0   +9.3   0         0      3,858       ``28_flow_modes.rst``
R29    a8788f1   asu_bank     routed, power   --      --     --     0         0      3,928       ``29_power_recovery.rst``
R29    a8788f1   asu_ingress  routed, power   --      --     --     0         0      13,458      ``29_power_recovery.rst``
R29    a8788f1   asu_top      routed, power   +113.7  0      +10.1  0         0      2,434       ``29_power_recovery.rst``
R29    a8788f1   asu_bank     ECO, power      --      --     --     0         0      3,928       ``29_power_recovery.rst``
R30    77f0b06   asu_bank     release FAIL    +6.3    0      +8.2   0         0      3,928       ``30_release_3_0_first.rst``
R31    ea59673   asu_bank     release PASS    --      --     --     --        0      --          ``31_release_3_0_second.rst``
R31    ea59673   asu_ingress  release FAIL    --      --     --     --        --     --          ``31_release_3_0_second.rst``
R32    8b2d414   asu_bank     release PASS    +6.3    0      +8.2   0         0      3,928       ``32_release_3_0.rst``
R32    8b2d414   asu_ingress  release PASS    +5.6    0      +4.4   0         0      13,459      ``32_release_3_0.rst``
R32    8b2d414   asu_top      release PASS    +113.7  0      +10.1  0         0      2,434       ``32_release_3_0.rst``
R32    8b2d414   asu_bank     ECO, rel. PASS  +4.0    0      +7.4   0         0      3,928       ``32_release_3_0.rst``
R32    8b2d414   asu_top      ECO, rel. PASS  +113.7  0      +10.1  0         0      2,434       ``32_release_3_0.rst``
R33    7d3eb70   asu_ingress  sign-off FAIL   +27.7   0      +6.5   0         0      14,265      ``33_port_faults.rst``
R34    ceb9aae   asu_bank     sign-off PASS   +18.4   0      +9.1   0         0      3,915       ``34_ingress_closure.rst``
R34    ceb9aae   asu_bank     ECO, PASS       +16.4   0      +9.2   0         0      3,915       ``34_ingress_closure.rst``
R34    ceb9aae   asu_ingress  sign-off FAIL   +3.7    0      +5.9   0         0      14,198      ``34_ingress_closure.rst``
R34    ceb9aae   asu_top      sign-off FAIL   +105.3  0      +9.1   0         0      2,448       ``34_ingress_closure.rst``
R34    497e0f7   asu_top      sign-off FAIL   +99.8   0      +9.4   0         0      2,365       ``34_ingress_closure.rst``
R35    f94db99   asu_top      ECO, FAIL       +99.8   0      +9.4   0         0      2,365       ``35_release_3_1.rst``
R35    5257314   asu_bank     release PASS    +18.4   0      +9.1   0         0      3,915       ``35_release_3_1.rst``
R35    5257314   asu_ingress  release PASS    +3.7    0      +5.9   0         0      14,198      ``35_release_3_1.rst``
R35    5257314   asu_top      release PASS    +99.8   0      +9.4   0         0      2,365       ``35_release_3_1.rst``
R35    5257314   asu_bank     ECO, rel. PASS  +16.4   0      +9.2   0         0      3,915       ``35_release_3_1.rst``
R35    5257314   asu_top      ECO, rel. PASS  +99.8   0      +9.4   0         0      2,365       ``35_release_3_1.rst``
=====  ========  ===========  ==============  ======  =====  =====  ========  =====  ==========  ===============================

Area is the standard-cell area (macros apart) of the netlist at that stage. The top's
area is that of its own cells. WNS and hold of R07 to R11, R16, R18 to R20, R22 to
R26, R28, R32, R34 and R35 are sign-off's, with parasitics it extracted itself; R12's to R15's are the
router's own report, as are R28's areas. R28 ran the flow of 0076cf0 on release
2.1's RTL. R29's areas and the top's slack are sign-off's, from runs of its placement,
power and slack checks alone. R27 ran sign-off's power check alone on
release 2.1's layouts. R31's log was lost with its machine: only its verdicts are
known, and its bank's DRC figure is that of its PASS.
