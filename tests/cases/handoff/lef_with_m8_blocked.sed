# M8 is blocked over the whole block, as M7 is, besides its straps.
/^    LAYER M7 ;$/{
n
h
}
/^    LAYER M8 ;$/G
