Run records
===========

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, setup) and the fast corner (FF, hold) in functional mode.
A figure marked (flow) is the layout flow's own analysis; one marked (sign-off)
is the sign-off command's, on parasitics that it extracted itself.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_, N = 12 to 16
     - 616721b
     - synthesis
     - 0 to +4 (estimate)
     - 0
     -
     -
     -
     - 9,528 at N = 16, macros included
   * - `First layout <first_layout.rst>`_, N = 12
     - 616721b
     - GDS
     - +28.0 (flow)
     - 0
     - +11.5 (flow)
     - 188 edges by one track
     - 0
     - 8,447 synthesized
   * - `First sign-off <signoff_1.rst>`_, N = 16
     - a64d83c
     - whole sign-off
     - +35.4 (sign-off)
     - 0
     - +9.1 (sign-off)
     - 0 after detailed route
     - 0
     - 7,497 cells, 3,511 macros
   * - `Register-file slices <rf_slices.rst>`_
     - 1474fb4
     - GDS
     - +14.7 (flow)
     - 0
     - +8.1 (flow)
     - 0 after detailed route
     - not run
     - 7,479 cells
   * - `Third sign-off <signoff_3.rst>`_
     - 1474fb4
     - whole sign-off
     - +24.5 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 after detailed route
     - 1 (V0.M1.AUX.3)
     - 7,479 cells
   * - `Clock edges <clock_slew.rst>`_, six runs
     - 8fea31f to acacd0f
     - GDS
     - +19.3 to +28.7 (flow)
     - 0
     - +3.2 to +7.0 (flow)
     - one run stopped in detailed placement
     - not run
     -
   * - `Fourth sign-off <signoff_4.rst>`_, and make signoff from a clean checkout
     - acacd0f, e40bc97
     - whole sign-off
     - +32.4 (sign-off)
     - 0
     - -2.8 (sign-off)
     - 0 after detailed route
     - 0
     - 45,898 placed cells
   * - `Fifth sign-off <signoff_5.rst>`_
     - 116248c
     - whole sign-off
     - +32.3 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 after detailed route
     - 0
     - 48,133 placed cells
   * - `Clean build <signoff_5.rst>`_, make signoff
     - a5b8a13
     - whole sign-off
     - +32.3 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0 after detailed route
     - 0
     - 48,133 placed cells
