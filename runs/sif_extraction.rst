Parasitic extraction for the routed stages and the views
========================================================

Until this pass the routed stages (the lane's ECO and post-route ECO, the
top's post-route ECO) and the hand-off views extracted with the kit's nominal
OpenRCX rules (``IHP_rcx_patterns.rules``). The ECOs scaled the capacitance by
1.12 at slow and 0.88 at fast through the SPEF's C_UNIT, and the views scaled
resistance and capacitance together by the same factors.

We looked at extracting each corner with its own rule set. The kit also ships
``ihp-sg13g2.{min,nom,max}.magic.rules``. The kit's own LibreLane
configuration uses the patterns file for nominal and keeps the three magic
sets commented out as an untested alternative made with open-source tools.
Extracting the lane's routed database (``build/sif_lane/final.odb`` of the
third lane pass) with each set, in one OpenROAD session with 8 threads:

.. list-table::
   :header-rows: 1

   * - rule set
     - total net capacitance (pF)
     - sum of segment resistances (kOhm)
   * - patterns (nominal)
     - 253.7
     - 4,922
   * - magic min
     - 595.3
     - 4,809
   * - magic nom
     - 677.7
     - 4,934
   * - magic max
     - 755.0
     - 5,059

The magic sets put 2.7 times the capacitance of the patterns set on every net
(one net of 51 fF in the patterns extraction reads 153 fF at magic nominal),
so taking them as the slow and fast corners would misstate both corners
against the nominal that the kit and sign-off use. Their spread around their
own nominal is what we keep: capacitance 0.878 to 1.114, resistance 0.975 to
1.025. That is the 0.88 and 1.12 capacitance scaling that the flow and
sign-off already apply, and it says the resistance should not move by 12% as
the views had it.

Reading sign-off's extraction also showed that the flow's databases carry the
platform's cut resistances (2 Ohm a via, 0.4 and 0.22 Ohm for the top vias,
from ``setRC.tcl``), a tenth of the kit's technology LEF (20, 4 and 2.2 Ohm),
which sign-off sets before it extracts. The flow now does the same.

Fix: ``flow/routed.tcl`` holds the one extraction that every routed stage
and every view uses. It sets the cut resistances from the kit's technology
LEF, extracts with the nominal patterns rules, and writes each corner's SPEF
by scaling only the capacitance through C_UNIT (1.12 slow, 1.0 typical, 0.88
fast). The views are written from those SPEF files, one corner a session.

The lane was rebuilt from its extraction on the flow of commit 8587d63. Its
ECOs took the same decisions as before (the final netlist is byte for byte
the one of the third lane pass), so the layout did not move, and sign-off's
slack on it is unchanged (setup +0.142 ns, hold +0.049 ns, from
``signoff run --only slack,electrical`` on the new database). Only the views
moved. ``scripts/liberty_diff.py`` compares the lane's Liberty tables before
and after (1,826 arcs, none added or lost):

.. list-table::
   :header-rows: 1

   * - corner
     - clock to output, mean (ns)
     - clock to output, range (ns)
     - setup and hold constraints (ns)
     - output transitions (ns)
   * - slow
     - -0.015
     - -0.022 to -0.010
     - -0.016 to +0.016
     - within 0.0002
   * - typical
     - 0
     - 0
     - 0
     - 0
   * - fast
     - +0.013
     - +0.009 to +0.017
     - -0.013 to +0.013
     - within 0.0002

The slow view was pessimistic and the fast view optimistic by about 15 ps,
because they scaled the resistance with the capacitance. Typical did not move
at all, which also says that the cut resistance (2 against 20 Ohm) does not
show in these arcs at this precision.

The mode SDC files that the views write now read the slow parasitics before
the constraints. Before, the port budgets counted from a register that the
constraints' mean-arrival helper picked on ideal clocks, 97 ps after the mean
arrival at slow on the extracted tree.
