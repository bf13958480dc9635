Donegal-RSR
===========

Donegal-RSR is a radio-science recorder and tone tracker in IHP SG13G2. It
channelizes one digitizer stream at 100 MS/s, tracks up to eight tones,
records four channels and streams both to the station recorder.

.. toctree::
   :maxdepth: 2

   specification
   skew_schedule
   interface
   design
   channelizer
   tracker
   recorder
   design_review
   integration
   release_notes
