# A clock that changes on every step of the model
module \htf_lemma_clock
  wire output 1 \q
  wire \d
  cell $not $invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \q
    connect \Y \d
  end
  cell $ff $flop
    parameter \WIDTH 1
    connect \D \d
    connect \Q \q
  end
end
