Margin of the last window
=========================

The last window of a frame has no later window to correct its estimate
error, so its budget kept a quarter of the bits left in reserve
(``B = W - (W >> 2)``). That made every test picture fit, but it left about a
tenth of each frame as padding. With the frame-size guarantee in place an
underestimated last window ends some of its blocks early instead of losing
the frame's tail, so the margin only trades fill against how often blocks
end early. The margin was therefore swept in the reference model and set to
1/16, the margin of every other window.

Runs
----

Every figure below comes from ``model/rate_study.py`` at the commit that
adds this record. It codes the 40 test pictures of the first synthesis study
(seeds 20 to 59, 8 x 5 macroblocks, 900 bits a macroblock, ``TRIAL_SCALES``
= 1) once for each last-window margin. The rows without the guarantee come
from the same model with its guarantee replaced by a pass-through.

.. code-block:: text

   python3 model/rate_study.py --unguarded --shifts 2,4
   python3 model/rate_study.py --shifts 2,3,4,5,6,8,0

Fill is the frame's header and sent codewords over ``64 * FRAME_WORDS``. The
window error is the mean of ``|CODED / E - 1|`` over all 120 windows, with
``E`` the estimate that the base-scale test puts on the window at its base
scale. The last window's error is the signed figure of the 40 last windows.
With the guarantee, ``CODED`` counts only the codewords sent, so a window
whose blocks ended early shows a smaller error than its content had.

Results
-------

.. table:: Last-window margin, 40 pictures (model)

   ======  =========  =====  =====  ======  ===========  ===========  ========  ===============
   Margin  Guarantee  Mean   Min    Window  Last window  Last window  Overruns  Frames ending
                      fill   fill   error   error, mean  error, max             blocks (blocks)
   ======  =========  =====  =====  ======  ===========  ===========  ========  ===============
   1/4     no         0.903  0.866  7.2%    +5.0%        +21.2%       0         --
   1/16    no         0.953  0.883  7.2%    +7.8%        +19.0%       3         --
   1/4     yes        0.903  0.866  7.2%    +5.0%        +21.2%       0         0 (0)
   1/8     yes        0.932  0.869  7.3%    +8.0%        +21.2%       0         1 (6)
   1/16    yes        0.953  0.883  7.1%    +7.5%        +15.3%       0         3 (19)
   1/32    yes        0.955  0.883  7.1%    +7.6%        +15.3%       0         4 (25)
   1/64    yes        0.962  0.883  6.9%    +6.8%        +15.3%       0         6 (38)
   none    yes        0.965  0.897  6.8%    +6.6%        +15.3%       0         6 (38)
   ======  =========  =====  =====  ======  ===========  ===========  ========  ===============

The first row is the state before the change and reproduces the first
synthesis study's mean fill of 0.903 and, at 1/16 without the guarantee, its
3 overrunning frames of 40. Its window error of 7.2% differs from the 7.4%
that study gives. The script that made that figure is not in the repository,
so its definition of the error is not known.

A margin of 1/16 gives 5.0 of the 6.2 points of fill that removing the
margin would give. The guarantee then ends 19 of the 12,800 blocks (0.15%),
all in the last macroblocks of 3 frames. Going below 1/16 adds at most 1.2
points of fill but doubles the frames that end blocks. At 1/8 only one frame
ends blocks, for 2.1 points less fill. 1/16 also makes one budget rule for
every window, which removes the last-window case from the rate controller.

The guarantee's own check (``python3 model/check_model.py``, line
``frame-size guarantee``) codes a 40-macroblock frame of 400 bits a
macroblock whose last window of sparse noise the analyzer underestimates by
far more than a quarter:

.. code-block:: text

   window 2:  8 MBs, left 11872, budget 11130, estimate 2863 at trial scale 3, base 0
   without the guarantee: coded 14474 bits, OVERRUN, 16063 of 16064 bits kept
   with the guarantee:    coded 11872 bits, 14 blocks ended early, 16064 of 16064 bits

At base scale 0 the test takes 2.5 x 2,863 = 7,158 bits, so that window is
underestimated by 102%. The RTL gave the model's stream word for word on
this frame followed by a frame of camera content (``+test=rate`` run on a
local case made from ``flat_then_noise_macroblocks`` in the test content
module). The committed bench case is separate work.

Not checked
-----------

The 40 pictures are synthetic camera content of 40 macroblocks. Frames of
8,160 macroblocks, real camera material and ``TRIAL_SCALES`` of 2 and 3 were
not run. How far an early block end is visible in the picture was not
measured.
