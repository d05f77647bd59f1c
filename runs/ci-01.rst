ci-01: the CI script's free-space check
=======================================

A CI run of commit dc8268d on the machine's shared disk failed after 309 s with 7 steps passed and 16
failed: the disk was full (``No space left on device`` while the placement copied its database and while
the grade's synthesis wrote its netlist). The build folders of earlier clean-clone runs had filled it. They
were removed, which left 78 GB free.

``.ci/run`` now reads the free space of the disk that holds the checkout with ``df -Pk`` before
``make ci``, prints it, and stops with one failure when less than 4 GB is free (``CI_MIN_FREE_GB`` sets
another figure). It also stops when ``df`` gives no number.

Build size
----------

``.ci/run`` in a fresh clone of commit dc8268d with an empty ``HOME`` and nothing beside it gave
"23 passed, 0 failed" in 9 min 45 s (exit 0). Its ``build/`` held 1.8 GB at the end (``du -sh``); the
peak inside the run was not sampled. The 4 GB figure is a little over twice the final size.

The check on bad inputs
-----------------------

The check's lines of ``.ci/run`` were run alone in that clone:

.. code-block:: text

   CI_MIN_FREE_GB=100000      ci: 75 GB free, 100000 GB needed
                              ci: not enough free disk space            exit 1
   CI_MIN_FREE_GB=4           ci: 75 GB free, 4 GB needed               exit 0
   df printing "garbage"      ci: free disk space not read from df      exit 1

The full ``.ci/run`` with the check in it then ran in a fresh clone of commit 3a2ded6, which adds it,
with an empty ``HOME`` and nothing beside it: "ci: 77 GB free, 4 GB needed", then "23 passed, 0 failed" in
10 min 4 s (exit 0), with 1.8 GB in ``build/`` at the end.
