Release 1.2.1's metal-only change
=================================

The files of the metal-only ECO that made release 1.2.1 (the ``AXI_ERR`` register
and ID 0x4342_0002) on release 1.2's routed top. Their change has since been
folded into ``rtl/`` and ``tb/``, and later layouts are made from the RTL, so
nothing here is part of the build or of CI. They run as they stand at commit
d347961 (tag v1.2.1), where they lie in ``eco/``, ``eco.mk`` and ``signoff/``:

- ``axi_err.patch``: the change to ``rtl/`` and ``tb/`` of release 1.2
- ``axi_err_delta.sv`` and ``axi_err_delta.sdc``: the change's logic cut at the
  base design's nets, which the ECO binds to spare cells
- ``eco.mk``: that commit's make include, with the ECO's stages
- ``gisors_cabac_eco.toml`` and ``gisors_cabac_eco_north_off.toml``: its
  sign-off configurations

The method (the make targets of ``eco.mk`` and the scripts in
``flow/gisors_cabac/eco_*``) stays in the build for the next metal change.
