# Timer settings of the layout tool for views and reports

# Time each input of a gate on its own. The layout tool by default takes
# inputs that carry one signal as switching together, which made the
# multi-input gates on the configuration path up to 17 ps faster than the
# sign-off's timer finds them, and so the timing models optimistic for hold
# there.
set_joint_inputs 0
