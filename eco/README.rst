ECO records
===========

Release 1.3 added the read and clear command to the routed top of release
1.2 as an ECO (run R6). Its stage is kept in ``eco/release_1_3`` as it was
written: the RTL, bench, case, model and design patches, the change's logic
and constraints, the placement and routing scripts, the picture script and
the ECO's sign-off configuration. The synthesis script and the hooks of the
stage are in ``tools/release_1_3``. Later releases fold the change into the
sources and lay out both levels anew, so the head neither builds nor runs
these files, and CI does not read them.

They run at commit d36db25, where the Makefile includes ``eco/eco.mk`` and
the files stand at their original paths::

    git checkout d36db25
    make signoff
    make release

The record of the ECO is in ``runs/eco_read_clear.rst``.
