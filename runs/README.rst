Runs
====

Each row is a run that decided something about the flow or the design.
Times are at the slow corner with ideal clocks until the clock tree is built, and hold is not timed before it.
Overflow is from a trial global route of the placed design with the flow's layer adjustment of 0.25.
Area is the placed standard-cell and macro area, with its share of the core.
The equivalence runs are in `equivalence_01 <equivalence_01.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `place_01 <place_01.rst>`_
     - Placement
     - -523.3
     - -39.9
     - not timed
     - not run
     - not routed
     - 18,956 um2, 55%
   * - `place_02 <place_02.rst>`_
     - Placement
     - -40.5
     - -1.91
     - not timed
     - 234 tracks
     - not routed
     - 18,957 um2, 55%
   * - `place_03 <place_03.rst>`_
     - Placement
     - -11.7
     - -0.019
     - not timed
     - 182 tracks
     - not routed
     - 18,537 um2, 55%
   * - `place_04 <place_04.rst>`_
     - Placement
     - -70.8
     - -4.41
     - not timed
     - not run
     - not routed
     - 18,432 um2, 55%
