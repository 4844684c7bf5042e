Equivalence of the placed netlist
=================================

The placed netlist is compared with the RTL in functional mode, with ``scan_en`` at 0 and the scan outputs left out, registers free and the synthesis stages as hints.

The first run on the full design ended without an answer after 774 s, when the search for a relation between the two designs used up its time budget.

The reference lists 31 findings of kind x, among them the merge unit's current entries and the lanes' raw sample and selector, where the RTL reads past the end of an array.
With the checker set to make the netlist agree with every value of such an x, which no synthesis can promise, no answer came.
With each such x taken as a don't-care, the same job proved the placed netlist equal in 37 s.

A later run found the two designs different at output ``l2_wr_data[102]``, and named the AXI read-ready register ``u_csr.u_axi.arready_q`` as the suspect, as if the netlist held its complement.

The synthesized netlist failed against the same reference too, so the layout was not the cause.
The RTL had been changed in the working tree between synthesis and the check, which built its reference from the files as they then stood.
Synthesis now reads a copy of the RTL taken when it starts, and the reference is built from that copy.
The next full run proved the placed netlist equal in 24 s.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - Every x must be matched
     - inconclusive (exit 2)
     - 774 s
   * - An x is a don't-care
     - equivalent
     - 37 s
   * - Reference from the RTL of a later edit
     - not equivalent (exit 1)
     - 343 s
   * - Reference from the synthesized copy
     - equivalent
     - 24 s

Not checked: the shift mode, glitches on clocks and resets (the check runs without its control rule, since the block has two clocks), and a one-to-one pairing of registers, which the reference's unnamed word-level registers do not allow.
