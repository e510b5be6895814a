Integration notes
=================

Gannett-CFT is delivered as one hardened ASAP7 block, ``cft``, with eight instances on the chip, one per 400GbE port. These notes cover what chip integration needs beyond the interface note (Gannett-CFT interface): pins, clocks, budgets, power and the hand-off views.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Placement
   * - West
     - ``hdr_valid``, ``hdr_ready``, ``hdr_data``, ``hdr_side``, ``pay_in``
     - Between the macro rows. Header pins in the middle third, payload pins above and below.
   * - East
     - ``pay_out``, ``vrd_valid``, ``vrd_data``
     - ``pay_out`` at the same heights as ``pay_in``, so the bus runs straight across. Verdict pins in the middle third.
   * - North
     - AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - Middle of the edge
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - Along the edge

Signal pins are on M4 to M7. Power enters on the M9 straps, where the chip grid connects.

Clocks and budgets
------------------

- ``clk`` is 1.06 GHz (0.943 ns) and ``hclk`` 500 MHz, asynchronous to each other. In scan shift both run at 100 MHz.
- Port budgets count from the mean clock arrival at the block's registers, which the clock tree aims at 280 to 320 ps at SS to match the neighbors' edge flops. Inputs: header 420 ps, payload 330 ps, AHB 1.0 ns. Outputs: ``hdr_ready`` 420 ps, payload 330 ps, verdict 520 ps, AHB 1.0 ns. Minimum delays are 0.
- Every input is expected to be driven by a ``BUFx2_ASAP7_75t_L`` or stronger, every output drives 4 fF.
- The payload bus has exactly two register stages inside the block, with no reset.

Resets
------

``rst_n`` is asynchronous at the pin and synchronized inside. ``hresetn`` is the AMBA bus reset, released on an ``hclk`` edge and timed as an ``hclk`` input. Each must be held for at least 16 ns. After ``rst_n`` the block sweeps its tables for 256 cycles and then reports DISABLED for every header until software has reloaded the keys, lengths and backend map and set ``CTRL.enable``. ``STATUS.core_ready`` tells software when the core takes register accesses.

Test
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz with ``test_mode`` and ``scan_en`` high. In functional use ``scan_en``, ``test_mode`` and ``scan_in`` must be tied low.

Hand-off views
--------------

``make views`` writes the routed database, the netlist, the SDC of each mode, the pin placement (LEF), the parasitics (SPEF) and a Liberty view for each corner (SS, TT, FF). Each Liberty view is written in a session of its own, from the constraints without the driving cell, so that the fast view does not take the slow clock-to-output. Figures that rest on the SRAM views, which have a typical corner only, are estimates.
