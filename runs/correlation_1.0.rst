correlation_1.0: wire estimates against the extraction of one route
===================================================================

The flow's estimate at global route read the worst func setup slack at the slow corner as -1.46 ns where
the extraction of the same detailed route gave -3.212 ns (backend_07, repeated by the release run of 1.0).
This study compared the two net by net on the release run's routed database before the ECO rounds
(``6_route.odb`` and its slow-corner SPEF), in sessions of one corner with the functional constraints.
The estimate was taken on the flow's own global routes, which the database keeps, with the values that
``set_estimate_rc`` gave at the time. The scripts were throw-away and are not kept.

On the worst path (``allocate_todo[0]`` into ``request_depth[3]``) the slack moves by 1.794 ns, and 1.867 ns
of it is cell delay. A ``nand4_1`` drives a net of 1,288 um, 753 um of it on Metal5, which extracts to
253 fF (57% coupling) against 176 fF estimated. Its output slew is 4.54 ns instead of 3.21 ns, both beyond
the 2.51 ns of the Liberty tables, so a few tens of femtofarads cost 1.19 ns there and 0.55 ns more in the
next gate.

A fit of the extracted resistance and capacitance on drawn length per layer, over 23,242 nets:

.. list-table::
   :header-rows: 1

   * - layer
     - extracted C, fF/um (ground + coupling)
     - platform C, fF/um
     - extracted R, ohm/um
     - platform R, ohm/um
   * - Metal2
     - 0.146 (0.102 + 0.045)
     - 0.169
     - 0.437
     - 2.54
   * - Metal3
     - 0.167 (0.089 + 0.078)
     - 0.183
     - 0.442
     - 1.54
   * - Metal4
     - 0.155 (0.095 + 0.060)
     - 0.166
     - 0.436
     - 0.63
   * - Metal5
     - 0.171 (0.075 + 0.096)
     - 0.086
     - 0.438
     - 0.68

The resistance fit is exact to 0.1% with 20.06 ohm a via, the value the estimate already takes from the kit.
The platform's Metal5 capacitance is about the ground part alone, and Metal5 carries half the long nets of
the worst paths. Re-estimated on the same global routes:

.. list-table::
   :header-rows: 1

   * - values
     - worst slack, ns
     - total negative slack, ns
     - failing endpoints
   * - extraction
     - -3.212
     - -56.6
     - 90
   * - platform's (the flow of 1.0)
     - -1.613
     - -21.8
     - 20
   * - fitted resistance and capacitance
     - -2.489
     - -28.3
     - 69

The flow now takes the fitted values for Metal2 to Metal5 (``flow/settings.tcl``). The remaining 0.72 ns is
coupling above the layer average on the nets that the worst extracted paths use, which no per-layer value
describes. It is left to the 0.2 ns setup margin at global route and to the repair of slews over the
Liberty range on long nets, which the estimate already shows. The fit was not checked at the fast corner,
on another route, or with a fresh global route.
