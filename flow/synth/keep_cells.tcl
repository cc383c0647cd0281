# WRAPPER CELLS
# Clock gates and clamps are kit cells instantiated by the wrappers. They are marked keep so that no
# optimization removes or merges one, because the clamp check finds each clamp by instance.
setattr -set keep 1 t:ICGx1_ASAP7_75t_R
setattr -set keep 1 t:AND2x2_ASAP7_75t_R
