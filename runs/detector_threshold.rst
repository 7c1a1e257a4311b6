Detector threshold scale
========================

While writing the bench's threshold test, the model showed that an occasion of pure noise gave about 11 taps at the
reset threshold of 4.0, and still about 0.6 at the largest setting (0xFF). The window power ``P`` is summed over the
occasion's frames, while the noise count ``K`` counted the noise bins of every frame, so ``S/K`` was the noise of one
antenna and noise alone stood about 8 times over it.

``K`` now counts the noise bins of frame 0 alone, so ``S/K`` is the noise summed over antennas, on the scale of ``P``.
The quotient of the threshold test can then pass 36 bits, and it saturates there, which changes no result because no
window power reaches 2^35. RTL and model changed together (commit d93e1cb). The detector's unit test passes on its four
seeds and the bench passes with regenerated cases. After the change, 20 noise-only occasions of the model (8 antennas of 240 Gaussian estimates, 2,000 LSB rms) gave no
tap at 0x40, 0xA0 or 0xFF.
