part-finish-1: fill stopped on the rows' implant
================================================

The first run of the finishing stage, on the layout of ``part-route-2``, stopped at the fill:

::

   [ERROR DPL-0050] No fillers found for LVTN.

The fill list named the RVT decap and filler cells only. The rows hold LVT and RVT cells, and a
gap between LVT cells takes an LVT filler, since the implant must run on. The list now holds
both thresholds, decaps first. The next run filled every row, and sign-off's placement check
passed on it in ``part-signoff-1``.
