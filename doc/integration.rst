Integrating the LLC slice
=========================

The slice is delivered as one hardened block, ``llc_slice``, which contains
four copies of the hardened bank ``llc_bank``. The die carries 64 slices on
the coherent mesh. This page lists what the chip team needs to place, clock,
feed and connect a slice. Ports, formats and behaviour are in *Interface of
the LLC slice*.

Mesh stop
---------

The caching agent of the mesh stop must

* send no request and grant no response credit while ``req_link_ready`` is
  low, and start from zero credits each time it rises;
* answer each ``req_credit`` pulse by counting one request credit (the slice
  grants six after the link rises);
* grant at least 16 response credits for one beat a cycle, and never more
  than 31 outstanding;
* discard the beat of the previous cycle whenever ``rsp_squash`` is 1, and
  treat every beat as void while the slice's core domain is in reset;
* give each slice its hash ID by ``CONFIG`` before the first allocation.

Every mesh port is registered at its pin. The specification budgets 500 ps
from the clock edge to a request input at the pin and leaves 445 ps after the
output's clock-to-output for the response side, both against the mean clock
arrival at the slice's port registers.

Clocks and resets
-----------------

``clk`` (900 MHz) enters on the middle third of the south edge and
``ras_clk`` (250 MHz, asynchronous) on the north edge. Each reset is
asynchronous to assert and is synchronized inside the slice; the two resets
may be asserted separately. A core reset alone takes the slice off the mesh
for the 256-cycle tag sweep that follows it.

Pins and floorplan
------------------

The outline is 1,118.556 x 149.580 um (7.5:1), with the mesh pins and ``clk``
on the middle third of the south edge, in the order that the pin-order file of the hand-off
gives, and the RAS and scan ports on the north edge. Signals use M1 to M7;
M8 and M9 carry power only. The block expects bumps on M9 on a 40 um pitch
over its whole area.

Scan
----

Thirty-two scan chains: ``scan_in[11:0]`` and ``scan_out[11:0]`` are the
top's own (chain 11 on ``ras_clk``), and ``scan_in[12+5b+k]`` is chain ``k``
of bank ``b``. Chains invert. ``scan_en`` also holds the clock gates open.

Hand-off views
--------------

``make handoff`` builds both levels from the RTL and writes their views
into ``build/handoff``, one folder a level, with a checksum file:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout, with the cells' own layouts merged in; the SRAMs and the
       register file are abstracts without a layout
   * - ``LEVEL.lef``
     - the abstract, pins and obstructions on every layer that the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF, each written with that corner alone
       loaded, from the SDC without its driving cells
   * - ``LEVEL.v``
     - the final netlist, with fillers and taps
   * - ``LEVEL.spef``
     - parasitics of the final layout (ASAP7 has one set of RC rules)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of both modes
   * - ``pin_order.txt``
     - the mesh pin order along the south edge (top only)

The views follow the layouts as they stand. While a level's routing is not
clean, its extraction falls back on global routes, and the SPEF and the
Liberty views then carry estimated wires; the run records in ``runs/`` say
which layout a view came from.
