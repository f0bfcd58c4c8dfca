Model run: the filter shift of 6
================================

The first cases, written by the model with a filter output of
sat8((s + 32) >> 6), could not bring a lane of three equal 16-QAM bands to the
slicer's levels. A band reached y = 32 per level only at a converter loading
of about 22 LSB rms for three bands, and taps of at most 2.0 per part could
not make up the rest. The first tile cases therefore carried the band under
test 10.5 dB above the other two, and the top cases decoded with 1.3 to 1.8%
symbol errors.

The shift was changed to 4 (commit 1ac24f6), and the generator was reworked
for three equal bands. Clipping of the 6-bit converter then limits the error
rate, not the equalizer:

.. list-table::
   :header-rows: 1

   * - converter rms (LSB)
     - samples clipped
     - symbol error rate
   * - 7.8 and 8.3
     - 0 to 0.02%
     - none in 197,000 symbols a band
   * - 10.0
     - 0.2%
     - about 2e-4
   * - 13.5
     - 2.2%
     - about 1%

The cases now run at about 7.8 LSB rms. Training brings each tile from
+3 dB to -13 dB of MSE (against the level unit 32), and decision-directed
operation makes no symbol error in any case: 0 of 19,236 decisions in
``top_workload`` and 0 of 17,172 in ``top_train``. Results at other seeds
were not run, so a rare error at another seed is not excluded.
