Runs
====

Each run is named in the README's figures and has a record here when it
decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - 7e82d1e
     - synthesis
     - +0.23 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 447,249
   * - `place-1 <place-1.rst>`_
     - before c2badef
     - detailed placement
     - -1.41
     - -28.46
     - not run
     - 0
     - not run
     - 448,216 before scan
   * - `place-2 <place-2.rst>`_
     - c57bfbe
     - detailed placement
     - +0.39
     - 0
     - not run
     - 0
     - not run
     - 46.8% of free L
   * - `signoff-1 <signoff-1.rst>`_
     - f1543ec
     - routed, whole sign-off
     - +0.002
     - 0
     - +0.105 (ff)
     - 0
     - 4 (router 8)
     - 536,093
   * - `route-2 <route-2.rst>`_, `signoff-2 <signoff-2.rst>`_
     - 7de4a30
     - routed, whole sign-off
     - +0.400
     - 0
     - +0.104 (ff)
     - 0
     - 0
     - 550,298
   * - `eco-1 <eco-1.rst>`_, `signoff-3 <signoff-3.rst>`_
     - 4b5aa5a
     - ECO, whole sign-off, PASS
     - +0.550
     - 0
     - +0.104 (ff)
     - 0
     - 0
     - 550,290
   * - `extract-1 <extract-1.rst>`_, `clock-1 <clock-1.rst>`_, `eco-2 <eco-2.rst>`_, `signoff-4 <signoff-4.rst>`_
     - 736c19c
     - whole sign-off, FAIL on the record only
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857
   * - `signoff-5 <signoff-5.rst>`_
     - 736c19c
     - whole sign-off with ``--record``, PASS
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857
   * - `release-1 <release-1.rst>`_
     - 29c34d6
     - clean checkout, whole sign-off and ``--release``, PASS
     - +0.311
     - 0
     - +0.099 (ff)
     - 0
     - 0
     - 536,857

``runs/signoff.csv`` is written by ``signoff run signoff/saft.toml --record``
(run signoff-5) and holds the figures that the record check compares.

Verification runs: `mutants-1 <mutants-1.rst>`_ (mutants and coverage).
