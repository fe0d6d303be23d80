Strict antenna check, lambro_dbf

item            value
generator       scripts/antenna_strict.py
run             14
commit          6509df7
gds             build/eco/lambro_dbf/6_final.gds
top cell        lambro_dbf
kit deck        /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
strict deck     build/checks/eco/antenna_strict/antenna_strict.drc
klayout         KLayout 0.30.8, 1 thread
run time        676 s
markers         0
nets            0 over, 0 allowed
result          PASS

The strict deck is the kit's antenna deck with a diode counted only from the layer that joins it
to the gate. A cumulative metal ratio (Ant.b) up to 220 may stand against the limit of 200.
A marker of any other rule fails, and the report gives no ratio for Ant.a, Ant.c, Ant.g, Ant.h
and Ant.i. A ratio is that of the net's highest flagged layer, and a location is the center of
the net's marked gates in the top cell, in um.

Nets over the limit

rules                                 x_um      y_um     ratio   limit  result
none

ANTENNA STRICT PASS: 0 nets between 200 and 220, none above
