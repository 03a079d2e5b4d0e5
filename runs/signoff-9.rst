signoff-9: first sign-off run of release 1.1, rtl check failed
================================================================

The frozen block of commit ce5a073, the RTL freeze of release 1.1, was built in the working tree with
``make hold-census final eco-final`` at 8 threads, and one sign-off run of ``signoff/ondatra_chest.toml``
was made on it. The own checks ran beside it on the same build: census, clock reports of both layouts,
scan shift of both netlists, the four-state reset run, ``make views-check`` and ``make
views-check-corner-bad``, and every one passed. The kit update ECO's sign-off run was not made.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 177 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  record       11 of 18 items passed, 0 s
   SIGNOFF FAIL ondatra_chest (not signed off): 27 passed; failed: rtl, record

Every other check passed. The record check failed as expected, since the run was made without
``--record`` against release 1.0's figures.

The RTL check reads the RTL and maps its memories to flip-flops. The grid build kept the slope,
intercept and noise of its two slots in unpacked arrays, and each slot's entry was written under its
own clock gate. Read that way, each array is a memory with two write clocks, which the mapping refuses
(``Not mapping memory \u_grid.slot_icpt ... (write clock 1 is incompatible with other clocks)``), so
three memories were left unmapped. Synthesis had kept them as registers, so the layout was not at
fault. Commit 0002385 gives each slot's entry registers of their own and assigns the arrays from them,
with the same registers and loads, and the mapping then leaves no memory.

A run of the RTL check alone (``signoff run --only rtl,equiv,structure``) on the layout rebuilt from
commit 0002385 then failed on names: the fit's three products of each port stood in an array that was
assigned whole, which the check read as one 99-bit register, while synthesis named its bits by product.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 835 s
   registers: 544 of 9060 registers' next states differ from the RTL: u_fit.anchor_data[0], ...
   note: 540 registers of the RTL have no partner: u_fit.g_port[0].full[97], ...
   note: 540 registers of the final netlist have no partner: u_fit.g_port[0].full[0][0], ...

Commit f2adf27 gives each product a register of its own. Synthesis gives the same 61,237 cells.

.. list-table:: Release 1.0 against this run, frozen block
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-9
   * - synthesized cells
     - 90,397
     - 61,237
   * - placed cells
     - 100,017
     - 67,914
   * - standard-cell area
     - 14,229 um^2
     - 9,022 um^2
   * - die
     - 280.04 x 193.32 um
     - 256.72 x 176.85 um
   * - setup slack at SS
     - +35.1 ps
     - +46.9 ps
   * - hold slack at FF / SS
     - +6.3 / +31.8 ps
     - +7.6 / +25.3 ps
   * - power
     - 106.6 mW
     - 97.9 mW
   * - clock insertion at SS
     - 285.4 ps
     - 258.3 ps
   * - static IR drop
     - 0.82%
     - 0.85%
   * - slot of eight beams, fit latency
     - 99,351, 2,914 cycles
     - 99,423, 2,923 cycles
