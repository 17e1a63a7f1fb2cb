0,/\tSDFHx[0-9]_ASAP7_75t_[A-Z]*\t/{//d}
