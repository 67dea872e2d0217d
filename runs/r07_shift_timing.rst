Run 07: both scan clocks timed together in shift
=================================================

Up to run 06 the shift constraints bounded every path between ``clk_reg``
and ``clk_core`` to 5 ns with ``set_max_delay -ignore_clock_latency`` and
dropped hold between the two clocks for the whole mode. That left the chain
links between the domains without a hold check in any mode. A link whose two
clock trees differ by more than the lockup latch covers, or a latch on the
wrong clock or phase, would have passed sign-off.

In scan shift the tester drives both clock pins from the same timing at
10 ns, rising edges together. The shift constraints now say exactly that, and
nothing else between the two clocks:

.. code-block:: tcl

   create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
   create_clock -name clk_reg -period 10000 -waveform {0 5000} [get_ports clk_reg]

Timed this way on run 06's layout (``signoff run --only
slack,crossings,constrained,exceptions,sdc``), shift mode failed hold on 42
endpoints::

    FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.16831 ns (at least 0), u_reg_port.port_wdata[16]$_DFFE_PP_/QN
            to u_reg_handshake.command_wdata[16]$_DFFE_PP_/D; 42 of 13745 endpoints miss
          fail hold/shift/FF: -0.10737 ns ... 42 of 13745 endpoints miss

The 42 are the register handshake's functional crossings into ``clk_core``:
``command_wdata`` (30), ``command_address`` (10), ``command_write`` and the
request synchronizer's first stage. The ``clk_core`` tree reaches its
registers about 200 ps after the ``clk_reg`` tree (295 against 88 ps at SS),
and these paths are short. They end on D pins, and while ``scan_en`` is high
every scan flop loads SI, so the paths carry nothing in shift. The timer still
checks them, because the scan flop's Liberty keeps an unconditional hold arc
on D beside the ones conditioned on SE. The shift constraints therefore name
these D pins, bound them from ``clk_reg`` as functional mode does, and drop
their hold. No other path between the clocks has an exception. The crossings
back into ``clk_reg`` (read data and the acknowledge synchronizer) meet hold
by the same 200 ps and keep their checks.

With that, the same checks pass::

    PASS  slack        36 of 36 items passed
    PASS  crossings    7 of 7 items passed
          note: mode shift only shifts scan chains, and was not searched
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The crossings check asked for no new scheme and no ``related_clocks`` entry.
It searches the functional mode alone and says that shift mode only shifts
the chains. A ``related_clocks`` entry would have been untrue of functional
mode, where the clocks are asynchronous, and the configuration gives that
entry no mode. None was added.

Lockup latch links
------------------

``make lockup-links`` (``scripts/report_lockup_links.tcl``) reads the final
DEF and the whole sign-off run's parasitics at SS and at FF, each corner in a
session of its own, and times every latch's way in (from the flop of the
domain that the chain leaves) and way out (to the SI pin of the first flop of
the other domain). On run 06's layout all six latches pass at both corners.
The worst at each corner:

.. list-table::
   :header-rows: 1

   * - Link
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - into a latch, same domain
     - +4,880 / +45.0
     - +4,925 / +17.2
   * - out of a ``clk_reg`` latch into ``clk_core``
     - +5,074 / +4,789
     - +5,040 / +4,872
   * - out of a ``clk_core`` latch into ``clk_reg``
     - +4,640 / +5,217
     - +4,782 / +5,118

The way out has about half a shift period of margin each way, as a
low-transparent latch on the leaving clock should give.

A first try left the link out of ``scan_lockup_1_459`` into the gated capture
registers untimed ("no timed path"). OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1, and the shift constraints held
``scan_en`` at 1 by case analysis on the port. The sign-off command times
such registers in its own way, but an integrator's OpenSTA session on the
hand-off constraints left 3,990 shift endpoints unconstrained. The shift
constraints now hold the SE pins of the scan flops at 1 instead, and time
``scan_en`` as an input with the same 4 ns budget as ``scan_in``, which the
sign-off configuration states as a port budget of the shift mode. The clock
gates then pass the clock in every timer, and the sign-off command's
``slack``, ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` checks
pass with it (27,808 timed endpoints, four more than before, which are the
clock gates' test-enable pins).

``make lockup-links-broken`` moves one
``clk_reg`` latch onto a ``clk_core`` clock leaf in a copy of the DEF, and the
check fails there as it should::

    scan_lockup_0_394      in  hold  FAIL    -113.3 ps  u_reg_port.reg_rdata[31]$_DFFE_PP_/QN -> scan_lockup_0_394/D (latch on clk_core)
    lockup_links: SS, 6 latches, 24 checks, 1 failures

.. list-table::
   :header-rows: 1

   * - Shift mode, run 06's layout
     - Clock-wide bounds
     - Clocks timed together
   * - hold slack SS / TT / FF
     - +27.2 / +15.8 / +9.9 ps, no check between the clocks
     - +27.2 / +15.8 / +9.9 ps, chain links included
   * - setup slack SS
     - +4.716 ns
     - +4.640 ns
   * - exceptions, excepted endpoints (both modes)
     - 14, 340
     - 12, 260

The interface document's Scan section states how the tester must drive the
two clocks in shift.
