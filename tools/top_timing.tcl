# Top final report timer settings

# Time the inputs of a gate that carry one signal one at a time, as sign-off's timer does.
# laypnr takes them as switching together by default, which read paths through complex
# gates (AO332, AO331) up to 21 ps worse than sign-off on B10.
set_joint_inputs 0
