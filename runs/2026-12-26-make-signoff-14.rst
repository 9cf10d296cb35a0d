.. ============================================================================
.. 2026-12-26-make-signoff-14.rst  Registers kept, stray capture, new layout
.. ============================================================================

make-signoff-14
===============

make-signoff-14 lays out the RTL of the barrier counts and the timeout
scan's queue compare together with the mend of the stray B capture, with a
synthesis that keeps every RTL register as a flop. It is the layout whose
final netlist is to match the RTL by the ``rtl`` check.

Registers that synthesis folded
-------------------------------

make-signoff-12 failed the ``rtl`` check with 3,056 registers, 46 outputs
and 2,211 macro inputs that differ. Synthesis had replaced registers whose
input is constant by that constant, and merged registers equal to another,
because their initial value is undefined. The check starts the RTL copies of
such registers from any value, so every register that reads them differs.
The synthesis of d7c3006 kept every register and passed the check on its
synthesized database, at 517 more flops, but its layout (make-signoff-13)
overflowed global route over the north bank row. Of the 517 kept flops, 100
were W data bits of the AXI writer, 92 constant fields of the generators'
capture records, 76 of the shared capture register, 56 of the request
ports, 37 of the timeout scan's record and 12 of the shootdown port.

Those registers now hold only the bits that vary, and the constant bits are
assigned after them. The writer holds the entry once and assigns both
halves of ``axi_wdata``, the strobes come from two flops, the request ports
hold neither the zero field nor the agent's lane bit, the shootdown port
takes its id and page bits from ``last_grant``, and the capture records of
the generators, the writer and the timeout scan hold only their varying
fields. The generators' page register drops its low bits, which are the
generator's number, and ``init_busy`` is ``initializing``. The bench passes
every run on the change.

flow/synth.tcl then runs the synth script step by step with ``-keepdc``, as
d7c3006 did. A flop whose register is a bit of an output port keeps its unit
name, so that the extracted SPEF can no longer take the port net's nodes for
the flop's pins (the parasitics, power and IR failures of make-signoff-12).

.. list-table:: Synthesis and the rtl check on the synthesized database
   :header-rows: 1

   * - Figure
     - 0055deb (make-signoff-12)
     - d7c3006 (make-signoff-13)
     - 0ccb8e0 (rtl-probe-5)
   * - Flops
     - 10,600
     - 11,117
     - 10,617
   * - Cells
     - 85,212
     - not recorded
     - 85,484
   * - ``rtl`` check
     - fails (3,056 registers)
     - passes (11,028 of 11,028)
     - passes (6 of 6 items)

The structure check on the same database found every listed constant output
except request bit 15, the agent field's top bit, which a kept flop now
drives, so its allow was removed.

Stray B capture
---------------

The writer's capture register loaded only while empty, so a stray B
response in the cycle in which the shared capture input took the previous
record was counted and not captured. The writer and the generators now load
in that cycle too. The bench runs of the test author, stray_burst and
stray_train (c147682), showed a second cause: the capture unit's clock gate
opened only once the shared holding register was loaded, so the register
emptied one cycle late and took a record every three cycles.

.. code-block:: text

   de46958:  ERROR cycle 21653: back to back: CAP_COUNT rose by 1, expected 2
   0ccb8e0:  ERROR cycle 21611: four 2 cycles apart: no record of response 2, ID 2 taken at stamp 5389, expected stamp 538a

The gate now opens as soon as any source holds a record (22d9b46), and both
runs pass with the other 29.
