Equivalence of the placed netlist
=================================

The placed netlist is compared with the RTL in functional mode, with ``scan_en`` at 0 and the scan outputs left out, registers free and the synthesis stages as hints.

The first run on the full design ended without an answer after 774 s::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 774 s

The reference lists 31 findings of kind x, among them the merge unit's current entries and the lanes' raw sample and selector, where the RTL reads past the end of an array.
Under ``golden_x: free`` the netlist must agree with every value of such an x, which no synthesis can promise.
With ``golden_x: dont_care`` the same job proved the placed netlist equal in 37 s.

A later run found the two designs different::

   Found difference for PO: l2_wr_data[102] (index 0)
   diagnosis: suspect: u_csr.u_axi.arready_q$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) net _011119_, may have to be the complement of the golden's u_csr.u_axi.arready_q
   Verdict: NOT-EQUIVALENT (exit 1)

The synthesized netlist failed against the same reference too, so the layout was not the cause.
The RTL had been changed in the working tree between synthesis and the check, which built its reference from the files as they then stood.
Synthesis now reads a copy of the RTL taken when it starts, and the reference is built from that copy.
The next full run proved the placed netlist equal in 24 s.

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Time
   * - ``golden_x: free``
     - inconclusive (exit 2)
     - 774 s
   * - ``golden_x: dont_care``
     - equivalent
     - 37 s
   * - Reference from the RTL of a later edit
     - not equivalent (exit 1)
     - 343 s
   * - Reference from the synthesized copy
     - equivalent
     - 24 s

Not checked: the shift mode, glitches on clocks and resets (``control_rule: off``), and a one-to-one pairing of registers, which the reference's unnamed word-level registers do not allow.
