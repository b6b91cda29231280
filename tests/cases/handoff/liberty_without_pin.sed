# The slow model loses the ready input of the stream.
/^    pin("m_axis_tready") {$/,/^    }$/d
