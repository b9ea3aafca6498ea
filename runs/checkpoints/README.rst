Saved stages
============

Each folder holds one stage's database of the layout, saved by ``make checkpoint STAGE=...``
(``flow/checkpoint.tcl`` and ``flow/flow.mk``) so that a session on another machine can go on from it. The files
are generated: the stage's DEF, its global routing guides and the build's reports and logs, each compressed with
xz, and a ``MANIFEST`` with the source database's sha256, the commit at which it was saved and the files'
sha256. None of the kit's files is saved; ``make resume STAGE=...`` reads the technology, cells and macros from
the platform and writes ``build/rge/STAGE.odb``.

The rebuilt database has the same DEF and guides as the saved one, byte for byte, but it is not the same input
to the tools: run 14's global route stage took other routes from the rebuilt tree database than from the tree
stage's own (``runs/layout_run14.rst``, section Third rebuild and saved stages). A stage that goes on from a
saved stage gives a result of its own, and a clean build does not repeat it. The supply connection rules,
which the DEF does not carry, are set again by ``flow/resume.tcl`` from those of ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Source database
   * - ``4_2_cts``
     - run 14, third rebuild (``runs/layout_run14.rst``): the tree stage's database
     - sha256 a3e08a2d
   * - ``5_1_grt``
     - run 14, third rebuild: the global route stage's database
     - sha256 2d52829a
