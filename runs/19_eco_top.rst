R19 The ECO revision's top
==========================

The requirements freeze the top and the ingress for the ECO, so the ECO revision's
top is the base top's layout (a copy of R16's DEF) with the ECO bank's views and GDS
in each bank's place (``make asu_top_eco-gds``). Its sign-off configuration is
generated from the base top's by ``eco/top_config.py``, with the ECO bank's power
(34.59 mW) and a ``[frozen]`` table against the base top's DEF. Sign-off's whole run
(``asu_top-eco``, in the checkout of R16 at commit dfa5d7b, after the ECO bank's
whole run R18) read::

    setup/func/SS pass 0.092385 ns, plane_req_valid[6] to u_ingress/plane_req_valid[6]
    hold/func/FF  pass 0.010092 ns, u_axi_unit.u_read_path.slot1_q[52]$_DFF_P_/QN to u_axi_unit.u_read_path.slot2_q[39]$_DFF_P_/SI
    drop/VDD      pass 1.3511 % (at most 2), 9.46 mV at u_bank1 (248.103, 45.477)
    drop/VSS      pass 1.902 % (at most 2), 13.3 mV at u_bank0 (248.103, 116.469)
    levels asu_bank    pass build/signoff/asu_bank_eco-full/report.json says PASS
    levels asu_ingress pass build/signoff/asu_ingress-full/report.json says PASS
    drc deck ran 258 rules; lvs shorts 0, opens 0 of 21821 nets
    frozen        run error frozen.start is the final layout itself
    SIGNOFF OPEN asu_top-eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

Every check passes but ``frozen``. Sign-off stops that check when the final layout
equals its start, and a frozen top is exactly that: a first run that gave the base
top's own DEF as both ended the same way, and so did a copy of it. The item stands in
signoff/pending with a reason that starts with "tool:", and ``make
asu_top_eco-check-frozen`` compares the two DEFs byte for byte in its place (it
fails on a copy with one line added). The timing, IR drop and the other figures equal
the base top's but for the bank's power, 0.02 mW more a bank. The top's mutants
(90/80%) and coverage are those of the patched RTL.
