# Takes the sticky alarm-drop bit of irq_ctrl out of its reset
/^            drop_q <= 1'b0;$/d
