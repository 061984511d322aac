ECO stages of releases 1.1 and 1.2
==================================

These stages changed the routed layouts of release 1.0 in place. ``fe_mask/``
adds the front-end port mask (``FE_MASK``) to both revisions as a patch of the
released RTL and a script on the routed database, and ``spare/`` then puts
spare cells into free sites of the mask ECO layouts. Their sign-off
configurations are ``signoff/conc_core_fe_mask.toml``,
``signoff/conc_core_twoclass_fe_mask.toml``, ``signoff/conc_core_spare.toml``
and ``signoff/conc_core_twoclass_spare.toml``, and ``scripts/window_use.py``,
``scripts/spare_sites.py`` and ``scripts/spare_list.py`` with their tests
serve them.

From release 1.3 on, the mask is part of the RTL and both revisions are laid
out again from it, so the build and CI no longer include these stages. They
run at commit ``3aaba5d``, where ``make fe-mask-layout``, ``make
spare-layout`` and ``make signoff`` build and sign them off from release
1.0's layouts, and where doc/plan.rst describes them (sections Release 1.1
and Release 1.2).
