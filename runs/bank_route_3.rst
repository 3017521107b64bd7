bank-route-3: the bank with its pin strip kept free
===================================================

Commit 2d547cf, ``make layout-bank-backend``, a sign-off timing run, ``make bank-eco``, then a full
``signoff run signoff/tlt_bank.toml --record`` on commit 4fba2c2 (the same layout, with the bench's
stronger store and forwarding checks).

The top had read a copy of the bank's abstract with the pin strip opened over M2 to M6. A check of
the bank's GDS showed 2,149 shapes of other metal in that strip on the earlier layout, mostly M2 and
M4 jogs to the pins, which the copy hid from the top's router. The power stage now closes the strip
(0.2 um, the pin depth) on M1 to M6 wherever another wire could fit, with obstructions that count at
the layer's least width, and keeps them clear of the supply metal at its wide-metal spacing. The
bank's wires then reach each pin from inside the core. ``flow/open_pin_strip.py`` checks the GDS and
cuts the abstract's obstructions at the strip.

The first try counted the obstructions as wide metal and kept them at plain spacing from the M5
straps, which left 294 router markers beside the pins and the straps. Sign-off's routing check also
took the obstructions in the DEF for metal; the final DEF now leaves them out.

==================================  ========================  ========================
Figure                              bank-route-2              bank-route-3
==================================  ========================  ========================
sign-off setup func SS / TT / FF    +111.9 / +189.2 / +212.4  +104.6 / +181.5 / +215.6
sign-off hold func SS / TT / FF     +7.0 / +4.8 / +1.3        +10.7 / +5.8 / +0.7
clock latency SS, skew (ps)         153.4, 15.4               153.7, 16.7
router markers, DRC markers         0, 0 (36 of 154 windows)  0, 0 (36 of 154 windows)
other metal in the pin strip        2,149 shapes              0
IR drop (limit 1%)                  0.50%                     0.42%
power (mW, estimate)                31.09                     31.05
utilization                         53.12%                    53.17%
placed cells                        26,041                    26,211
==================================  ========================  ========================

The recorded run is SIGNOFF OPEN: every check passes but mutants (24 of 30 drawn mutants caught,
26 asked), which stands in the pending list with the reason for each survivor. Power and the
SRAM-facing paths rest on the SRAM's typical-only view and are estimates.

The flat timing script on this bank alone gives 173.8 ps of late insertion at SS to the registers and
181.9 ps to the SRAM clock pins, with 18.9 ps of skew. These count from the clock port and take in
the 16 ps of the driving cell that the bank's constraints place there. Inside the top, from the
arrival at each bank's clock pin to its latest register or SRAM clock pin, the flat run of the
hierarchy gives 155.5 to 165.5 ps at SS (top-route-3), within the plan's 170 ps.
