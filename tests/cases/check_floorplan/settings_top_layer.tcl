# Flow settings that route on M7
dict set settings max_layer M7
