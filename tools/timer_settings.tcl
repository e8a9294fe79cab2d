# Timer settings for flat timing

# Time the inputs of a gate one at a time, as sign-off's timer does. The
# layout tool's default counts inputs that carry one signal as switching
# together, which added 70 ps to one AOI stage of the partition's worst path
# and made flat timing read 76 ps below the partition's own sign-off.
set_joint_inputs 0
