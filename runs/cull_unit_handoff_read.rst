cull_unit: hand-off views read back
===================================

``make handoff`` ran into a folder of its own (``HANDOFF_DIR`` and
``TOP_VIEWS`` set, ``TOP_SLICE_VIEWS=build/cull_slice/views``) on the
current databases, the top's seventh build (sign-off run at commit 5fbb408)
and the slice built at 386354a. It took six minutes on two threads and
ended with exit status 0. The three Liberty views and the LEF came out byte
for byte the same as the ones already in the build folder, and the pin
order it wrote is the committed one. The top's views were then read as chip
integration would, with the kit's technology LEF and nothing from the
build folder.

This run also added the SDC of each mode to the hand-off. Before it,
``make handoff`` copied the flow's ``6_final.sdc`` as the only SDC, which
holds the repair constraints (the AXI4-Lite port against the core clock at
-192 ps, no control clock), and wrote no table of the insertion delay or
the pin order.

LEF
---

The abstract reads as one block of 332.208 x 209.52 um with 493 pins::

    LEF pins 493 shapes by type and layer [(('GROUND', 'M6'), 78), (('GROUND', 'M8'), 40),
      (('POWER', 'M6'), 78), (('POWER', 'M8'), 38), (('SIGNAL', 'M6'), 330), (('SIGNAL', 'M7'), 161)]
    LEF obstruction layers ['LVTN', 'LVTP', 'M1', ..., 'M9', 'RVTN', 'RVTP', 'SLVTN', 'SLVTP']
    M9 obstruction 0.0 0.0 332.208 209.543
    signal pins compared 491, mismatches 0

Every signal pin has the layer, rectangle and direction of its pin in the
routed database. The supply pins are only the ends of the M6 and M8 straps
at the west and east edges, so the M9 feed points are not in the abstract,
and the obstruction reaches 0.023 um past the north edge.

In OpenROAD, the LEF and the slow Liberty linked a wrapper module
``chip_slot`` with one ``cull_unit`` instance and every port taken to the
wrapper's ports::

    instance u_cull_unit of cull_unit, 493 pins, 491 connected
    liberty cell cull_unit_slow/cull_unit
    LEF pins without a Liberty pin: 0

Liberty
-------

In OpenSTA (one corner a session, the wrapper, ``clk`` at 952 ps and zero
delays at the wrapper's ports) each view links, and setup, hold and
clock-to-output arcs time the links. The AXI4-Lite port has no arc, so its
41 outputs come out unconstrained (``Warning: There are 41 unconstrained
endpoints``) and a path from ``axi_wdata[0]`` is not found. The clock tree
path arcs on ``clk`` disagree with the latency measured on the database
(``make cull_unit-clock-insertion``), and their maximum is below their
minimum:

.. list-table:: Rising clock tree path of ``clk`` (ps)
   :header-rows: 1

   * - Corner
     - Liberty minimum
     - Liberty maximum
     - Measured earliest sink
     - Measured latest sink
   * - SS
     - 416.7
     - 233.6
     - 395.9
     - 584.6
   * - TT
     - 301.5
     - 178.3
     - 286.4
     - 432.8
   * - FF
     - 235.9
     - 146.4
     - 224.1
     - 351.1

With an ideal clock, OpenSTA applies these arcs as the block's clock tree
delay, so a zero-delay input at SS shows::

    233.6 -233.6   macro clock tree delay
    400.8  167.2   library hold time
          -167.2   slack (VIOLATED)

With a propagated clock and no tree above the pin the arcs are not used,
and the same input misses hold by 400.8 ps, which is the insertion delay
that the chip's tree must give the block's clock pin in advance. The setup
and hold arcs themselves hold the latency inside the block, so timing with
the chip's propagated clock does not depend on the faulty arcs.

Netlist, SPEF and SDC
---------------------

The final netlist linked with the restricted SS Liberty, the memories'
views and the slice's SS view, and read its SPEF and each hand-off SDC
without a warning beyond the kit's own. The repository's mode
constraints were read (with the sign-off helpers) in the same session as a check of
the written copies:

.. list-table:: OpenSTA at SS on the hand-off netlist and SPEF
   :header-rows: 1

   * - Mode
     - Constraints
     - Unconstrained endpoints
     - Worst setup
     - Worst hold
   * - func
     - Hand-off SDC
     - 0
     - met
     - -10.0 ps
   * - func
     - Repository SDC
     - 0
     - met
     - -10.0 ps
   * - shift
     - Hand-off SDC
     - 4,833
     - met
     - -4.4 ps
   * - shift
     - Repository SDC
     - 4,833
     - met
     - -4.8 ps

The functional figure is sign-off's hold miss at SS (a slice output into
the hierarchical-Z buffer). In shift mode OpenSTA's ``check_setup`` lists
4,833 unconstrained endpoints with either file: 3,415 scan inputs and 676
data inputs of the top's flops and latches, 592 input pins of the slices,
and 150 output ports (all of ``surv_data``, ``axi_rdata`` and
``ring_credit_count``, five AXI4-Lite handshake outputs and six of
``scan_out``). Sign-off's own check of the
same mode on this layout reports none ("0 endpoints are unconstrained"), and
where the two differ was not found. The shift mode's worst hold is at
``pos_data[91]`` with both files, and the 0.4 ps between them is the
reference pin's arrival (477.53 against 477.13 ps). Whether the two sessions chose different
pins was not found.

Not checked
-----------

- The AXI4-Lite port has no timing in the Liberty, and the clock tree path
  arcs are wrong, both from write_timing_model. Neither is fixed.
- The LEF does not carry the M9 feed points as supply pins.
- The GDS was not read back, and the SS netlist read was not repeated at TT
  and FF. The slice's views were copied, not read back.
- The memories have no layout in the GDS and a typical timing view only.
- The unconstrained endpoints that OpenSTA lists in shift mode are not
  explained.

Each of these items, and the shift mode's unconstrained endpoints, is taken
up in the run record "Hand-off views: causes and fixes on the layout of
release 1.0".
