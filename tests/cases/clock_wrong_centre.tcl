# the 1.5 GHz quarter period as the 1.6 GHz window centre; the clock check must fail on it
set offset_centre(func_6400) 166.675
