=====================================
Kerkrade-IME Intra 4x4 Mode Estimator
=====================================

Kerkrade-IME selects the intra 4x4 prediction mode of each luma block for the
H.264 re-encoder of a cable set-top transcoder, from the pixels and
dequantized DCT coefficients of the MPEG-2 decoder. It is one flat block in
IHP SG13G2 with a core clock of 133.3 MHz and takes one macroblock every 480
cycles.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
