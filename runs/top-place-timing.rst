Top level: setup closed at placement
====================================

The first placement of the top (``top-place``) missed the core clock by 90.5 ps at 157 endpoints. We
grouped the failing endpoints by register and read the worst paths of each group. Three causes stood
out.

The arbiter's stage A computed the banks' free and preferred masks, the parity preference and the
round-robin in series, then muxed the chosen record into the op registers, the SRAM address flops and
the aging row pointer. Most of that depends only on registered state, so the masks are now registered a
cycle ahead (the C stage supplies the next write bank), the grant is one-hot and the record muxes are
AND-OR. The 32-bit ``RECORDS`` and ``EVENT_DROPS`` adds took their increments straight from the event
flags, and they now take registered increments, so both count one cycle later. ABC was given the whole
period as its delay target, but it times from zero with no clock-to-output, setup, derate or wire, so it
stopped at 962 ps and left the adders as ripple chains. It now gets 70% of the period.

.. list-table::
   :header-rows: 1

   * - group
     - before WNS / TNS / failing
     - after WNS / TNS / failing
   * - ``core_clk``
     - -90.5 / -5,289.7 / 157
     - +14.2 / 0 / 0
   * - crossings (``set_max_delay``)
     - +20.9 / 0 / 0
     - +19.2 / 0 / 0
   * - ``cfg_clk``
     - +2,256.9
     - +2,203.9
   * - ``rx_clk0`` to ``rx_clk3``
     - +1,327.3
     - +1,327.3

Cell area grew from 3,862.7 to 3,975.8 um2 (2.9%). The worst endpoints are now the C stage's
registered stale-edge test (+14.2 ps), driven by the forward-mux select's fan-out, and the event word
(+28.2 ps). The testbench passed all runs after each change. The partition was not rebuilt with the new
ABC target in this run.
