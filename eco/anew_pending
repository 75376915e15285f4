clocks_insertion    the layout anew (make eco-anew) is a comparison with the ECO, built with release 1.0's clock tree design and not tuned to its own placement
clocks_spread       the layout anew (make eco-anew) is a comparison with the ECO, built with release 1.0's clock tree design and not tuned to its own placement
