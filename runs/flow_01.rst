flow_01: first run of the flow on the full RTL
==============================================

``make ci-flow`` was run from a clean ``build/flow`` on the RTL of the working tree over commit 3402602,
with eight threads. Synthesis, floorplan, macro placement, scan replacement and the power grid passed in
1 min 54 s together. The placement stage stopped at its first check, before global placement:

.. code-block:: text

   Warning: There is 1 unconstrained endpoint.
     out_clk
   Error: place.tcl, 6 timing is not fully constrained

``constraints/func.sdc`` creates ``out_clk`` as a clock generated on the output port ``out_clk`` but
gives that port no output delay, so the port is an endpoint that no constraint reaches. Sign-off's
``constrained`` check reads the same ``check_setup`` result, so the constraint must be completed there.
The flow is left strict, and ``make ci-flow`` fails until then.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 29,797 cells and 568,245 um2 without ABC buffers, 7,493 flops, six macros, 64 pads
   * - floorplan
     - core 1,648.32 by 1,648.08 um, set by macro row N, die 2,409 um, pad pitch 84.24 um
   * - scan replacement
     - 7,493 flops swapped to ``sg13g2_sdfrbpq_1``
   * - power grid
     - ``check_power_grid`` clean on VDD and VSS, ten pad links
   * - placement
     - failed on the unconstrained ``out_clk`` endpoint

Synthesis also warned that the ``test_enable`` inputs of six clock gates (``u_equiv_port0``,
``u_equiv_port1``, ``u_frag_port0``, ``u_frag_port1``, ``u_limit_port``, ``u_merge_engine``) have no
driver, and that two instances in ``clownfish_core`` leave ``scan_en`` unconnected. These gates would not
be held open in shift.
