Routing rules, DRC and the stream: database written before extraction
=====================================================================

The routed run T3 left four sign-off checks open on layout grounds (runs/signoff_1.rst):
the rule check of the database (Min_Area and Corner_Spacing on M2 to M6), the
kit's KLayout deck on the GDS (V1.M2.EN.2, M2.S.6, M3.S.6, V1.S.3, M4.AUX.3),
and 14 M2 pieces of the database missing from the GDS (drc and lvs gds/wires).
The detailed router had reported none of them.

Cause
-----

The ECO and final stages of T3 ran ``extract_parasitics`` before ``write_db``
and ``write_def``. Extraction drops the router's patches (the small rectangles
that the router adds for minimum area and via enclosure) from the database in
memory, so final.odb and final.def held the wires without them. The stream then
also met wires whose end segments were a few nanometres long, and KLayout's DEF
reader joined them away::

   Warning: Joining path (or parts of it) because of short-edged begin or end
   segments (layer M2 (20/0), first point 515556,542772) (line=845438, ...)

Trial
-----

The database that the detailed route of T3 wrote (7_route.odb, never
extracted) was checked as it stands. A DEF was written from it and streamed by
the flow's KLayout step, and ``signoff run --only routing`` and
``--only drc,lvs`` were run on a scratch configuration that names these two
files in place of final.odb and final.gds (same limits, not committed).

==========================  ==========================  ==============================
check                       T3 final (after extraction)  T3 7_route (before extraction)
==========================  ==========================  ==============================
routing Min_Area            M2 24,259, M3 1,409,         none
                            M4 342, M5 307, M6 5
routing Corner_Spacing      M2 583, M3 4,665, M4 444,    none
                            M5 48, M6 3
routing Rect_Only           M4 3 (w_clk), M5 15          M4 3 (w_clk), M5 15 (core_clk)
                            (core_clk)
drc V1.M2.EN.2              18,341                       none
drc M2.S.6, M3.S.6          179, 1,389                   none
drc V1.S.3                  5                            none
drc M4.AUX.3                2 (w_clk pin)                2 (w_clk pin)
KLayout joined paths        16 warnings                  none
drc and lvs gds/wires       14 M2 pieces missing         pass
lvs                         open on gds/wires            pass (7 of 7)
==========================  ==========================  ==============================

The deck ran on 80 of the die's 400 windows (signoff's draw) and took 24
minutes. 37,184 markers there lie in the 20 rules that stock blocks break too,
and are not judged.

Fixes
-----

* The final stage writes the database, DEF, netlists and LEF before it
  extracts, and the ECO rounds read parasitics extracted in a session of their
  own that writes only a SPEF (flow/eco_extract.tcl).
* The remaining hits are at the clock pins: the trunk rule (0.12 um on M4 and
  M5) was also put on the port nets, so the wide wire met the 0.024 um pin and
  made a bent pin shape. The port nets now keep the default rule.

A stream option was tried first on the T3 DEF: ``joined-paths`` set in the
KLayout technology's DEF options still gave the same 16 joining warnings, so the
cause was taken to be the wires themselves.
