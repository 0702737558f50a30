# settings of the stages after placement
