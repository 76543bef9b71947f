# The router's joint-input model: 1 times inputs of a gate on one signal as switching together, 0 one by one
proc joint_inputs {on} { set_joint_inputs $on }
