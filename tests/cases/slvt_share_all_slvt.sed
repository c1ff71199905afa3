s/(_ASAP7_75t)_[RL] /\1_SL /
